// Reset synchronizer

module reset_sync #(
    parameter int RELEASE_DELAY = 0
) (
    input  logic clk,
    input  logic port_rst_n,
    input  logic test_mode,
    output logic async_rst_n,
    output logic rst_n,
    output logic delayed_rst_n
);

    logic meta;
    logic held;
    logic stage;

    // Clear at once and release through two flops
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            meta <= 1'b0;
            held <= 1'b0;
        end else begin
            meta <= 1'b1;
            held <= meta;
        end
    end

    // Hold the logic out of reset in test mode
    assign async_rst_n = held | test_mode;

    // Retime both edges of the reset
    always_ff @(posedge clk) begin
        stage <= async_rst_n;
        rst_n <= stage;
    end

    // Release the rest of the domain later, assert it on the same edge
    if (RELEASE_DELAY == 0) begin : direct
        assign delayed_rst_n = rst_n;
    end else begin : delayed
        logic [RELEASE_DELAY-1:0] chain;

        always_ff @(posedge clk) begin
            chain[0] <= stage & rst_n;
            for (int index = 1; index < RELEASE_DELAY; index++)
                chain[index] <= stage & chain[index - 1];
        end

        assign delayed_rst_n = chain[RELEASE_DELAY-1];
    end

endmodule
