// Tap update and commit

module tap_update (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [539:0] corr_total,
    input  logic         update_start,
    output logic         update_done,
    input  logic [5:0]   step,
    input  logic [5:0]   leak,
    input  logic [8:0]   clamp,
    input  logic [13:0]  deadzone,
    input  logic         coef_write,
    input  logic [5:0]   coef_index,
    input  logic [9:0]   coef_value,
    output logic [359:0] working_bank,
    input  logic         commit_start,
    output logic         commit_request,
    input  logic         commit_ack,
    output logic [359:0] commit_bank,
    output logic         commit_done,
    output logic         commit_idle
);

    logic updating;
    logic [5:0] tap_index;

    logic pick_valid;
    logic [5:0] pick_index;
    logic signed [14:0] pick_corr;
    logic signed [9:0] pick_coef;

    logic step_valid;
    logic [5:0] step_index;
    logic signed [11:0] step_coef;

    logic leak_valid;
    logic [5:0] leak_index;
    logic signed [11:0] leak_coef;

    logic clamp_valid;
    logic [5:0] clamp_index;
    logic signed [9:0] clamp_coef;

    logic over_positive;
    logic over_negative;
    logic signed [11:0] coef_wide;
    logic signed [11:0] coef_down;
    logic signed [11:0] coef_up;
    logic signed [11:0] leak_down;
    logic signed [11:0] leak_up;
    logic signed [11:0] limit_high;
    logic signed [11:0] clamp_sum;

    logic bank_write;
    logic [5:0] write_index;
    logic [9:0] write_value;
    logic clk_bank;
    logic clk_commit;
    logic ack_sync;
    logic release_pending;

    // Walk the taps one per cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            updating <= 1'b0;
            tap_index <= '0;
        end else if (update_start) begin
            updating <= 1'b1;
            tap_index <= '0;
        end else if (updating) begin
            updating <= tap_index != 6'd35;
            if (tap_index != 6'd35)
                tap_index <= tap_index + 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
            step_valid <= 1'b0;
            leak_valid <= 1'b0;
            clamp_valid <= 1'b0;
            update_done <= 1'b0;
        end else begin
            pick_valid <= updating;
            step_valid <= pick_valid;
            leak_valid <= step_valid;
            clamp_valid <= leak_valid;
            update_done <= clamp_valid && clamp_index == 6'd35;
        end
    end

    // Pick one correlation and coefficient
    always_ff @(posedge clk) begin
        pick_index <= tap_index;
        pick_corr <= corr_total[15*tap_index +: 15];
        pick_coef <= working_bank[10*tap_index +: 10];
    end

    // Step against the sign of the correlation
    assign over_positive = 16'(pick_corr) > $signed({2'b00, deadzone});
    assign over_negative = 16'(pick_corr) + $signed({2'b00, deadzone}) < 16'sd0;
    assign coef_wide = 12'(pick_coef);
    assign coef_down = coef_wide - $signed({6'd0, step});
    assign coef_up = coef_wide + $signed({6'd0, step});

    always_ff @(posedge clk) begin
        step_index <= pick_index;
        if (over_positive) begin
            step_coef <= coef_down;
        end else if (over_negative) begin
            step_coef <= coef_up;
        end else begin
            step_coef <= coef_wide;
        end
    end

    // Leak toward zero without crossing it
    assign leak_down = step_coef - $signed({6'd0, leak});
    assign leak_up = step_coef + $signed({6'd0, leak});

    always_ff @(posedge clk) begin
        leak_index <= step_index;
        if (step_coef > 12'sd0 && leak_down > 12'sd0) begin
            leak_coef <= leak_down;
        end else if (step_coef < 12'sd0 && leak_up < 12'sd0) begin
            leak_coef <= leak_up;
        end else begin
            leak_coef <= '0;
        end
    end

    // Clamp and store in 10 bits
    assign limit_high = $signed({3'd0, clamp});
    assign clamp_sum = leak_coef + limit_high;

    always_ff @(posedge clk) begin
        clamp_index <= leak_index;
        if (leak_coef > limit_high) begin
            clamp_coef <= limit_high[9:0];
        end else if (clamp_sum < 12'sd0) begin
            clamp_coef <= -limit_high[9:0];
        end else begin
            clamp_coef <= leak_coef[9:0];
        end
    end

    // Write the bank from software or the update, never taps 3 and 4 from the update
    assign bank_write = coef_write || (clamp_valid && clamp_index != 6'd3 && clamp_index != 6'd4);
    assign write_index = clamp_valid ? clamp_index : coef_index;
    assign write_value = clamp_valid ? clamp_coef : coef_value;

    clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (bank_write || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_bank)
    );

    always_ff @(posedge clk_bank) begin
        for (int k = 0; k < 36; k++) begin
            if (!rst_n) begin
                working_bank[10*k +: 10] <= '0;
            end else if (bank_write && write_index == 6'(k)) begin
                working_bank[10*k +: 10] <= write_value;
            end
        end
    end

    // Copy the bank for the commit
    clock_gate u_commit_gate (
        .clk         (clk),
        .enable      (commit_start),
        .test_enable (scan_en),
        .gated_clk   (clk_commit)
    );

    always_ff @(posedge clk_commit) begin
        commit_bank <= working_bank;
    end

    // Run the core side of the commit handshake
    bit_sync #(
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (commit_ack),
        .q     (ack_sync)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            commit_request <= 1'b0;
            release_pending <= 1'b0;
            commit_done <= 1'b0;
        end else begin
            if (commit_start) begin
                commit_request <= 1'b1;
            end else if (ack_sync) begin
                commit_request <= 1'b0;
            end
            if (commit_request && ack_sync) begin
                release_pending <= 1'b1;
            end else if (!ack_sync) begin
                release_pending <= 1'b0;
            end
            commit_done <= release_pending && !ack_sync;
        end
    end

    assign commit_idle = !commit_request && !ack_sync;

endmodule
