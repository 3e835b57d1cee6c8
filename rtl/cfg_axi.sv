// Configuration AXI4-Lite slave

module cfg_axi (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        async_rst_n,

    input  logic        cfg_awvalid,
    output logic        cfg_awready,
    input  logic [15:0] cfg_awaddr,
    input  logic        cfg_wvalid,
    output logic        cfg_wready,
    input  logic [31:0] cfg_wdata,
    input  logic [3:0]  cfg_wstrb,
    output logic        cfg_bvalid,
    input  logic        cfg_bready,
    output logic [1:0]  cfg_bresp,
    input  logic        cfg_arvalid,
    output logic        cfg_arready,
    input  logic [15:0] cfg_araddr,
    output logic        cfg_rvalid,
    input  logic        cfg_rready,
    output logic [31:0] cfg_rdata,
    output logic [1:0]  cfg_rresp,
    output logic        cfg_irq,

    output logic        write_fire,
    output logic [15:0] write_address,
    output logic [31:0] write_data,
    output logic [3:0]  write_strobe,
    input  logic        write_error,
    output logic        read_fire,
    output logic [15:0] read_address,
    input  logic [31:0] read_value,
    input  logic        read_error,
    input  logic        read_deferred,
    input  logic        snapshot_ready,
    input  logic [31:0] snapshot_word,
    input  logic        irq
);

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    logic        output_enable;
    logic        awready;
    logic        wready;
    logic        arready;
    logic        bvalid;
    logic        rvalid;
    logic        address_held;
    logic        data_held;
    logic [15:0] held_address;
    logic [31:0] held_data;
    logic [3:0]  held_strobe;
    logic        address_accept;
    logic        data_accept;
    logic        have_address;
    logic        have_data;
    logic        write_respond;
    logic        bvalid_next;
    logic        address_held_next;
    logic        data_held_next;
    logic        read_respond;
    logic        read_waiting;
    logic        read_respond_next;
    logic        read_waiting_next;
    logic        rvalid_next;

    // Enable the handshake outputs once the slave is out of reset.
    // The core reset clears this flop at once, so no transfer completes
    // on the edges that reset the slave.
    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n)
            output_enable <= 1'b0;
        else
            output_enable <= rst_n;
    end

    assign cfg_awready = awready & output_enable;
    assign cfg_wready = wready & output_enable;
    assign cfg_arready = arready & output_enable;
    assign cfg_bvalid = bvalid & output_enable;
    assign cfg_rvalid = rvalid & output_enable;
    assign cfg_irq = irq & output_enable;

    // Join write address and data, in either order
    assign address_accept = cfg_awvalid & cfg_awready;
    assign data_accept = cfg_wvalid & cfg_wready;
    assign have_address = address_held | address_accept;
    assign have_data = data_held | data_accept;
    assign write_fire = have_address & have_data;

    assign write_address = address_held ? held_address : cfg_awaddr;
    assign write_data = data_held ? held_data : cfg_wdata;
    assign write_strobe = data_held ? held_strobe : cfg_wstrb;

    assign address_held_next = have_address & ~write_fire;
    assign data_held_next = have_data & ~write_fire;
    assign bvalid_next = write_respond | (bvalid & ~cfg_bready);

    always_ff @(posedge clk) begin
        if (address_accept)
            held_address <= cfg_awaddr;
        if (data_accept) begin
            held_data <= cfg_wdata;
            held_strobe <= cfg_wstrb;
        end
    end

    // Respond on the edge after the write takes effect
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            address_held <= 1'b0;
            data_held <= 1'b0;
            write_respond <= 1'b0;
            bvalid <= 1'b0;
            cfg_bresp <= OKAY;
            awready <= 1'b1;
            wready <= 1'b1;
        end else begin
            address_held <= address_held_next;
            data_held <= data_held_next;
            write_respond <= write_fire;
            bvalid <= bvalid_next;
            if (write_fire)
                cfg_bresp <= write_error ? SLVERR : OKAY;
            awready <= ~(address_held_next | write_fire | bvalid_next);
            wready <= ~(data_held_next | write_fire | bvalid_next);
        end
    end

    // Read registers on the accepting edge, snapshot words when they arrive
    assign read_fire = cfg_arvalid & cfg_arready;
    assign read_address = cfg_araddr;

    assign read_respond_next = read_fire & ~read_deferred;
    assign read_waiting_next = (read_fire & read_deferred) | (read_waiting & ~snapshot_ready);
    assign rvalid_next = read_respond | snapshot_ready | (rvalid & ~cfg_rready);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_respond <= 1'b0;
            read_waiting <= 1'b0;
            rvalid <= 1'b0;
            cfg_rdata <= 32'd0;
            cfg_rresp <= OKAY;
            arready <= 1'b1;
        end else begin
            read_respond <= read_respond_next;
            read_waiting <= read_waiting_next;
            rvalid <= rvalid_next;
            if (read_respond_next) begin
                cfg_rdata <= read_error ? 32'd0 : read_value;
                cfg_rresp <= read_error ? SLVERR : OKAY;
            end else if (snapshot_ready) begin
                cfg_rdata <= snapshot_word;
                cfg_rresp <= OKAY;
            end
            arready <= ~(read_respond_next | read_waiting_next | rvalid_next);
        end
    end

endmodule
