// CTLE statistics and peaking loop

module ctle_stats #(
    parameter int LANES = 64
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               beat_valid,
    input  logic               beat_first,
    input  logic               beat_last,
    input  logic [7*LANES-1:0] beat_sample,
    input  logic [2*LANES-1:0] beat_decision,
    input  logic [6:0]         beat_prev_sample,
    input  logic               beat_prev_valid,
    input  logic               ctle_enable,
    input  logic [11:0]        target,
    input  logic [11:0]        hysteresis,
    input  logic               peak_write,
    input  logic [4:0]         peak_value,
    output logic [19:0]        hf_energy,
    output logic [19:0]        lf_energy,
    output logic [79:0]        level_sum,
    output logic [55:0]        level_count,
    output logic               stats_done,
    output logic [4:0]         afe_ctle_peak
);

    localparam int PAIRS = LANES / 2;
    localparam int QUADS = LANES / 4;
    localparam int EIGHTS = LANES / 8;
    localparam int SIXTEENS = LANES / 16;
    localparam int HALF_EIGHTS = EIGHTS / 2;
    localparam int HALF_SIXTEENS = SIXTEENS / 2;

    logic magnitude_valid;
    logic magnitude_first;
    logic magnitude_last;
    logic pair_valid;
    logic pair_first;
    logic pair_last;
    logic group_valid;
    logic group_first;
    logic group_last;
    logic half_valid;
    logic half_first;
    logic half_last;
    logic beat_sum_valid;
    logic beat_sum_first;
    logic beat_sum_last;
    logic clk_pipeline;
    logic clk_accumulator;
    logic clk_multiply;

    logic [LANES-1:0][6:0] hf_lane_magnitude;
    logic [LANES-1:0] hf_lane_negative;
    logic [LANES-1:0][6:0] lf_lane_magnitude;
    logic [LANES-1:0] lf_lane_negative;
    logic [LANES-1:0][6:0] hf_magnitude;
    logic [LANES-1:0] hf_negative;
    logic [LANES-1:0][6:0] lf_magnitude;
    logic [LANES-1:0] lf_negative;

    logic [PAIRS-1:0][7:0] hf_pair;
    logic [PAIRS-1:0] hf_pair_carry;
    logic [PAIRS-1:0][7:0] lf_pair;
    logic [PAIRS-1:0] lf_pair_carry;
    logic [3:0][QUADS-1:0][8:0] quad_sum;
    logic [3:0][QUADS-1:0][2:0] quad_count;

    logic [EIGHTS-1:0][10:0] hf_group;
    logic [EIGHTS-1:0][10:0] lf_group;
    logic [3:0][SIXTEENS-1:0][10:0] group_sum;
    logic [3:0][SIXTEENS-1:0][4:0] group_count;

    logic [1:0][12:0] hf_half;
    logic [1:0][12:0] lf_half;
    logic [3:0][1:0][11:0] level_half_sum;
    logic [3:0][1:0][5:0] level_half_count;

    logic [13:0] hf_beat;
    logic [13:0] lf_beat;
    logic [3:0][12:0] level_beat_sum;
    logic [3:0][6:0] level_beat_count;
    logic [3:0][12:0] level_delay_sum;
    logic [3:0][6:0] level_delay_count;

    logic multiply_load;
    logic multiplying;
    logic comparing;
    logic [4:0] multiply_steps;
    logic [19:0] lf_multiplier;
    logic [12:0] low_multiplicand;
    logic [12:0] high_multiplicand;
    logic [32:0] low_product;
    logic [32:0] high_product;
    logic [13:0] low_partial;
    logic [13:0] high_partial;
    logic [32:0] scaled_hf;
    logic raise_peak;
    logic lower_peak;

    // Follow each beat down the pipeline
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            magnitude_valid <= 1'b0;
            pair_valid <= 1'b0;
            group_valid <= 1'b0;
            half_valid <= 1'b0;
            beat_sum_valid <= 1'b0;
        end else begin
            magnitude_valid <= beat_valid;
            pair_valid <= magnitude_valid;
            group_valid <= pair_valid;
            half_valid <= group_valid;
            beat_sum_valid <= half_valid;
        end
    end

    always_ff @(posedge clk) begin
        magnitude_first <= beat_first;
        magnitude_last <= beat_last;
        pair_first <= magnitude_first;
        pair_last <= magnitude_last;
        group_first <= pair_first;
        group_last <= pair_last;
        half_first <= group_first;
        half_last <= group_last;
        beat_sum_first <= half_first;
        beat_sum_last <= half_last;
    end

    clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (beat_valid || magnitude_valid || pair_valid || group_valid || half_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_pipeline)
    );

    clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (beat_sum_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_accumulator)
    );

    // Form the lane differences and sums
    for (genvar i = 0; i < LANES; i++) begin : g_lane
        logic signed [7:0] current;
        logic signed [7:0] previous;
        logic signed [7:0] difference;
        logic signed [7:0] sum;
        logic present;

        assign current = 8'(signed'(beat_sample[7*i +: 7]));
        if (i == 0) begin : g_first
            assign previous = 8'(signed'(beat_prev_sample));
            assign present = beat_prev_valid;
        end else begin : g_other
            assign previous = 8'(signed'(beat_sample[7*(i-1) +: 7]));
            assign present = 1'b1;
        end
        assign difference = current - previous;
        assign sum = current + previous;

        // Keep the one's complement and count the missing one separately
        assign hf_lane_magnitude[i] = present ? (difference[6:0] ^ {7{difference[7]}}) : 7'd0;
        assign hf_lane_negative[i] = present && difference[7];
        assign lf_lane_magnitude[i] = present ? (sum[6:0] ^ {7{sum[7]}}) : 7'd0;
        assign lf_lane_negative[i] = present && sum[7];
    end

    // Register the magnitudes
    always_ff @(posedge clk_pipeline) begin
        hf_magnitude <= hf_lane_magnitude;
        hf_negative <= hf_lane_negative;
        lf_magnitude <= lf_lane_magnitude;
        lf_negative <= lf_lane_negative;
    end

    // Add lane pairs
    always_ff @(posedge clk_pipeline) begin
        for (int j = 0; j < PAIRS; j++) begin
            hf_pair[j] <= {1'b0, hf_magnitude[2*j]} + {1'b0, hf_magnitude[2*j+1]} + {7'd0, hf_negative[2*j]};
            hf_pair_carry[j] <= hf_negative[2*j+1];
            lf_pair[j] <= {1'b0, lf_magnitude[2*j]} + {1'b0, lf_magnitude[2*j+1]} + {7'd0, lf_negative[2*j]};
            lf_pair_carry[j] <= lf_negative[2*j+1];
        end
    end

    // Add groups of lanes
    always_ff @(posedge clk_pipeline) begin
        for (int g = 0; g < EIGHTS; g++) begin
            hf_group[g] <= energy_group(hf_pair[4*g +: 4], hf_pair_carry[4*g +: 4]);
            lf_group[g] <= energy_group(lf_pair[4*g +: 4], lf_pair_carry[4*g +: 4]);
        end
    end

    // Add each half of the groups
    always_ff @(posedge clk_pipeline) begin
        for (int h = 0; h < 2; h++) begin
            hf_half[h] <= half_energy(hf_group[HALF_EIGHTS*h +: HALF_EIGHTS]);
            lf_half[h] <= half_energy(lf_group[HALF_EIGHTS*h +: HALF_EIGHTS]);
        end
    end

    // Add the two halves of one beat
    always_ff @(posedge clk_pipeline) begin
        hf_beat <= {1'b0, hf_half[0]} + {1'b0, hf_half[1]};
        lf_beat <= {1'b0, lf_half[0]} + {1'b0, lf_half[1]};
    end

    // Sort samples by level in quads
    always_ff @(posedge clk_pipeline) begin
        for (int d = 0; d < 4; d++) begin
            for (int q = 0; q < QUADS; q++) begin
                quad_sum[d][q] <= level_quad_sum(beat_sample[28*q +: 28], beat_decision[8*q +: 8], 2'(d));
                quad_count[d][q] <= level_quad_count(beat_decision[8*q +: 8], 2'(d));
            end
        end
    end

    // Add groups of quads
    always_ff @(posedge clk_pipeline) begin
        for (int d = 0; d < 4; d++) begin
            for (int g = 0; g < SIXTEENS; g++) begin
                group_sum[d][g] <= 11'(signed'(quad_sum[d][4*g])) + 11'(signed'(quad_sum[d][4*g+1]))
                                 + 11'(signed'(quad_sum[d][4*g+2])) + 11'(signed'(quad_sum[d][4*g+3]));
                group_count[d][g] <= {2'd0, quad_count[d][4*g]} + {2'd0, quad_count[d][4*g+1]}
                                   + {2'd0, quad_count[d][4*g+2]} + {2'd0, quad_count[d][4*g+3]};
            end
        end
    end

    // Add each half of the level groups
    always_ff @(posedge clk_pipeline) begin
        for (int h = 0; h < 2; h++) begin
            for (int d = 0; d < 4; d++) begin
                level_half_sum[d][h] <= half_level_sum(group_sum[d][HALF_SIXTEENS*h +: HALF_SIXTEENS]);
                level_half_count[d][h] <= half_level_count(group_count[d][HALF_SIXTEENS*h +: HALF_SIXTEENS]);
            end
        end
    end

    // Add the level halves of one beat
    always_ff @(posedge clk_pipeline) begin
        for (int d = 0; d < 4; d++) begin
            level_beat_sum[d] <= 13'(signed'(level_half_sum[d][0])) + 13'(signed'(level_half_sum[d][1]));
            level_beat_count[d] <= {1'b0, level_half_count[d][0]} + {1'b0, level_half_count[d][1]};
        end
    end

    // Hold the level totals of a beat for one stage.
    // The energy path has one stage more (the registered magnitudes), and
    // this is the narrowest point of the level path at which to match it.
    always_ff @(posedge clk_pipeline) begin
        level_delay_sum <= level_beat_sum;
        level_delay_count <= level_beat_count;
    end

    // Accumulate over the snapshot
    always_ff @(posedge clk_accumulator) begin
        if (!rst_n) begin
            hf_energy <= '0;
            lf_energy <= '0;
            level_sum <= '0;
            level_count <= '0;
        end else if (beat_sum_first) begin
            hf_energy <= {6'd0, hf_beat};
            lf_energy <= {6'd0, lf_beat};
            for (int d = 0; d < 4; d++) begin
                level_sum[20*d +: 20] <= 20'(signed'(level_delay_sum[d]));
                level_count[14*d +: 14] <= {7'd0, level_delay_count[d]};
            end
        end else begin
            hf_energy <= hf_energy + {6'd0, hf_beat};
            lf_energy <= lf_energy + {6'd0, lf_beat};
            for (int d = 0; d < 4; d++) begin
                level_sum[20*d +: 20] <= level_sum[20*d +: 20] + 20'(signed'(level_delay_sum[d]));
                level_count[14*d +: 14] <= level_count[14*d +: 14] + {7'd0, level_delay_count[d]};
            end
        end
    end

    // Start the multiply once LF holds the whole snapshot. The load is a
    // register because it selects the start value of 112 flops.
    always_ff @(posedge clk) begin
        if (!rst_n)
            multiply_load <= 1'b0;
        else
            multiply_load <= beat_sum_valid && beat_sum_last;
    end

    // Multiply both thresholds by LF, low LF bit first, one bit per cycle.
    // Stepping through the 20 bits of LF keeps each add to 13 bits.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            multiplying <= 1'b0;
            comparing <= 1'b0;
            stats_done <= 1'b0;
            multiply_steps <= '0;
        end else begin
            stats_done <= comparing;
            comparing <= multiplying && multiply_steps == 5'd19;
            if (multiply_load) begin
                multiplying <= 1'b1;
                multiply_steps <= '0;
            end else if (multiplying) begin
                multiplying <= multiply_steps != 5'd19;
                multiply_steps <= multiply_steps + 5'd1;
            end
        end
    end

    // Clock the multiply only while it runs
    clock_gate u_multiply_gate (
        .clk         (clk),
        .enable      (multiply_load || multiplying),
        .test_enable (scan_en),
        .gated_clk   (clk_multiply)
    );

    assign low_partial = {1'b0, low_product[32:20]} + (lf_multiplier[0] ? {1'b0, low_multiplicand} : 14'd0);
    assign high_partial = {1'b0, high_product[32:20]} + (lf_multiplier[0] ? {1'b0, high_multiplicand} : 14'd0);

    always_ff @(posedge clk_multiply) begin
        if (multiply_load) begin
            lf_multiplier <= lf_energy;
            low_multiplicand <= {1'b0, target};
            high_multiplicand <= {1'b0, target} + {1'b0, hysteresis};
            low_product <= '0;
            high_product <= '0;
        end else begin
            lf_multiplier <= lf_multiplier >> 1;
            low_product <= {low_partial, low_product[19:1]};
            high_product <= {high_partial, high_product[19:1]};
        end
    end

    // Step the peaking code
    assign scaled_hf = {5'd0, hf_energy, 8'd0};
    assign raise_peak = ctle_enable && scaled_hf < low_product && afe_ctle_peak != 5'd31;
    assign lower_peak = ctle_enable && scaled_hf > high_product && afe_ctle_peak != 5'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            afe_ctle_peak <= 5'd16;
        end else if (peak_write) begin
            afe_ctle_peak <= peak_value;
        end else if (comparing && raise_peak) begin
            afe_ctle_peak <= afe_ctle_peak + 5'd1;
        end else if (comparing && lower_peak) begin
            afe_ctle_peak <= afe_ctle_peak - 5'd1;
        end
    end

    function automatic logic [8:0] level_quad_sum(input logic [27:0] samples, input logic [7:0] decisions, input logic [1:0] level);
        logic [8:0] sum;
        sum = '0;
        for (int i = 0; i < 4; i++) begin
            if (decisions[2*i +: 2] == level) begin
                sum = sum + 9'(signed'(samples[7*i +: 7]));
            end
        end
        return sum;
    endfunction

    function automatic logic [2:0] level_quad_count(input logic [7:0] decisions, input logic [1:0] level);
        logic [2:0] count;
        count = '0;
        for (int i = 0; i < 4; i++) begin
            count = count + {2'd0, decisions[2*i +: 2] == level};
        end
        return count;
    endfunction

    function automatic logic [10:0] energy_group(input logic [3:0][7:0] pairs, input logic [3:0] carries);
        logic [10:0] sum;
        sum = '0;
        for (int j = 0; j < 4; j++) begin
            sum = sum + {3'd0, pairs[j]} + {10'd0, carries[j]};
        end
        return sum;
    endfunction

    function automatic logic [12:0] half_energy(input logic [HALF_EIGHTS-1:0][10:0] groups);
        logic [12:0] sum;
        sum = '0;
        for (int g = 0; g < HALF_EIGHTS; g++) begin
            sum = sum + {2'd0, groups[g]};
        end
        return sum;
    endfunction

    function automatic logic [11:0] half_level_sum(input logic [HALF_SIXTEENS-1:0][10:0] groups);
        logic [11:0] sum;
        sum = '0;
        for (int g = 0; g < HALF_SIXTEENS; g++) begin
            sum = sum + 12'(signed'(groups[g]));
        end
        return sum;
    endfunction

    function automatic logic [5:0] half_level_count(input logic [HALF_SIXTEENS-1:0][4:0] groups);
        logic [5:0] count;
        count = '0;
        for (int g = 0; g < HALF_SIXTEENS; g++) begin
            count = count + {1'b0, groups[g]};
        end
        return count;
    endfunction

endmodule
