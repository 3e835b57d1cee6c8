// Coefficient port

module coef_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         commit_request,
    input  logic [359:0] commit_bank,
    output logic         commit_ack,
    output logic [359:0] dsp_coef,
    output logic         dsp_coef_commit
);

    logic request_synced;
    logic load;
    logic coef_clk;

    bit_sync #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (commit_request),
        .q     (request_synced)
    );

    // Load once per request, the bank is stable while it is high
    assign load = request_synced & ~commit_ack;

    clock_gate u_coef_gate (
        .clk         (clk),
        .enable      (load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
        if (!rst_n)
            dsp_coef <= '0;
        else
            dsp_coef <= commit_bank;
    end

    // Strobe the FFE and follow the request with the acknowledge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dsp_coef_commit <= 1'b0;
            commit_ack <= 1'b0;
        end else begin
            dsp_coef_commit <= load;
            commit_ack <= request_synced;
        end
    end

endmodule
