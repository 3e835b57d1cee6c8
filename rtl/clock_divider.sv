// Configuration clock divider

module clock_divider (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic clk_cfg,
    output logic cfg_edge,
    output logic phase
);

    logic enable_next;

    // Toggle the gate enable, closed in reset
    assign enable_next = rst_n & ~cfg_edge;

    always_ff @(posedge clk) begin
        cfg_edge <= enable_next;
    end

    // Copy the enable to the port from the same input
    always_ff @(posedge clk) begin
        phase <= enable_next;
    end

    clock_gate u_gate (
        .clk         (clk),
        .enable      (cfg_edge),
        .test_enable (test_mode),
        .gated_clk   (clk_cfg)
    );

endmodule
