// Bit synchronizer

module bit_sync #(
    parameter bit RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic meta;

    // Sample the foreign bit through two flops
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            meta <= RESET_VALUE;
            q <= RESET_VALUE;
        end else begin
            meta <= d;
            q <= meta;
        end
    end

endmodule
