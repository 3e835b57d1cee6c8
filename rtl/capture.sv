// Snapshot capture

module capture (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [447:0] dsp_sample,
    input  logic [127:0] dsp_decision,
    input  logic [63:0]  dsp_error,
    input  logic         arm,
    input  logic         trigger_level,
    input  logic [15:0]  holdoff,
    input  logic         trigger_mode,
    output logic         done,
    output logic         ram_write_enable,
    output logic [6:0]   ram_write_address,
    output logic [639:0] ram_write_data
);

    typedef enum logic [2:0] {
        IDLE,
        HOLDOFF,
        WAIT_TRIGGER,
        WRITE,
        FULL
    } capture_state_t;

    capture_state_t state;
    capture_state_t state_next;

    logic [639:0] pin_planes;
    logic [639:0] port_planes;
    logic         arm_synced;
    logic         trigger_synced;
    logic         load_settings;
    logic [15:0]  holdoff_count;
    logic         software_trigger;
    logic [6:0]   row;
    logic         writing;
    logic         write_clk;

    // Arrange the pins as bit planes
    for (genvar lane = 0; lane < 64; lane++) begin : lane_map
        for (genvar plane = 0; plane < 7; plane++) begin : sample_bit
            assign pin_planes[64 * plane + lane] = dsp_sample[7 * lane + plane];
        end
        assign pin_planes[64 * 7 + lane] = dsp_decision[2 * lane];
        assign pin_planes[64 * 8 + lane] = dsp_decision[2 * lane + 1];
        assign pin_planes[64 * 9 + lane] = dsp_error[lane];
    end

    // Sample the DSP port
    always_ff @(posedge clk) begin
        port_planes <= pin_planes;
    end

    // Synchronize the core requests
    bit_sync #(
        .RESET_VALUE (1'b0)
    ) u_arm_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (arm),
        .q     (arm_synced)
    );

    bit_sync #(
        .RESET_VALUE (1'b0)
    ) u_trigger_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (trigger_level),
        .q     (trigger_synced)
    );

    // Sequence one window, abandon it when arm falls early
    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (arm_synced)
                    state_next = HOLDOFF;
            end
            HOLDOFF: begin
                if (!arm_synced)
                    state_next = IDLE;
                else if (holdoff_count == 16'd0)
                    state_next = software_trigger ? WAIT_TRIGGER : WRITE;
            end
            WAIT_TRIGGER: begin
                if (!arm_synced)
                    state_next = IDLE;
                else if (trigger_synced)
                    state_next = WRITE;
            end
            WRITE: begin
                if (!arm_synced)
                    state_next = IDLE;
                else if (row == 7'd127)
                    state_next = FULL;
            end
            FULL: begin
                if (!arm_synced)
                    state_next = IDLE;
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            done <= 1'b0;
        end else begin
            state <= state_next;
            done <= state_next == FULL;
        end
    end

    // Take the settings once arm is seen, they are stable from then on
    assign load_settings = state == IDLE && arm_synced;

    always_ff @(posedge clk) begin
        if (load_settings) begin
            holdoff_count <= holdoff;
            software_trigger <= trigger_mode;
        end else if (holdoff_count != 16'd0) begin
            holdoff_count <= holdoff_count - 16'd1;
        end
    end

    // Count the rows of the window
    assign writing = state == WRITE;

    always_ff @(posedge clk) begin
        if (!writing)
            row <= 7'd0;
        else
            row <= row + 7'd1;
    end

    // Launch the write on the falling edge
    always_ff @(negedge clk) begin
        if (!rst_n)
            ram_write_enable <= 1'b0;
        else
            ram_write_enable <= writing;
    end

    always_ff @(negedge clk) begin
        ram_write_address <= row;
    end

    // Open the write stage only for rows of the window
    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (state_next == WRITE),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(negedge write_clk) begin
        ram_write_data <= port_planes;
    end

    // Check that a DSP cycle is written two edges after the pins
`ifndef SYNTHESIS
    // Hold the check off until the domain has been through reset, because from an arbitrary start
    // rst_n reads 1 on the first edges, before the port reset has reached it.
    logic write_check_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n)
            write_check_armed <= 1'b1;
    end

    write_latency: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1 || !write_check_armed)
        !ram_write_enable || ram_write_data == $past(pin_planes)
    );
`endif

endmodule
