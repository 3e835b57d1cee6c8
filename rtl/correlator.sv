// Correlator array

module correlator #(
    parameter int LANES = 64
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               beat_valid,
    input  logic               beat_first,
    input  logic               beat_last,
    input  logic [LANES-1:0]   beat_error,
    input  logic [LANES+34:0]  beat_sign,
    input  logic [LANES+34:0]  beat_sign_valid,
    output logic [539:0]       corr_total,
    output logic               corr_valid
);

    logic count_valid;
    logic count_first;
    logic count_last;
    logic sum_valid;
    logic sum_last;
    logic clk_pipeline;
    logic clk_accumulator;

    // Follow each beat down the count pipeline
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_valid <= 1'b0;
            sum_valid <= 1'b0;
            corr_valid <= 1'b0;
        end else begin
            count_valid <= beat_valid;
            sum_valid <= count_valid;
            corr_valid <= sum_valid && sum_last;
        end
    end

    always_ff @(posedge clk) begin
        count_first <= beat_first;
        count_last <= beat_last;
        sum_last <= count_last;
    end

    // Gate the count pipeline and the accumulators
    clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (beat_valid || count_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_pipeline)
    );

    clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (sum_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_accumulator)
    );

    // Give tap k the window from bit 35 - k
    for (genvar k = 0; k < 36; k++) begin : g_tap
        corr_tap #(
            .LANES (LANES),
            .TAP   (k)
        ) u_tap (
            .clk_pipeline    (clk_pipeline),
            .clk_accumulator (clk_accumulator),
            .rst_n           (rst_n),
            .count_first     (count_first),
            .error           (beat_error),
            .sign            (beat_sign[35-k +: LANES]),
            .sign_valid      (beat_sign_valid[35-k +: LANES]),
            .total           (corr_total[15*k +: 15])
        );
    end

endmodule
