// Select range checks

`timescale 1ns/1ps

module row_reader_checks (
    input logic       clk,
    input logic       rst_n,
    input logic       rb_request,
    input logic [3:0] rb_plane,
    input logic       row_valid,
    input logic       row_readback,
    input logic [3:0] readback_plane
);

    // Arm the checks once the domain has been through reset, so that a start from all ones passes
    bit reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst_n === 1'b0)
            reset_seen <= 1'b1;
    end

    // Request only the ten planes
    a_rb_plane_in_range: assert property (
        @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
        rb_request |-> rb_plane <= 4'd9
    );

    // Select row_data only with a plane that it holds
    a_readback_plane_in_range: assert property (
        @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
        (row_valid && row_readback) |-> readback_plane <= 4'd9
    );

endmodule

module tap_update_checks (
    input logic       clk,
    input logic       rst_n,
    input logic       updating,
    input logic [5:0] tap_index,
    input logic       pick_valid,
    input logic [5:0] pick_index,
    input logic       step_valid,
    input logic [5:0] step_index,
    input logic       leak_valid,
    input logic [5:0] leak_index,
    input logic       clamp_valid,
    input logic [5:0] clamp_index
);

    bit reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst_n === 1'b0)
            reset_seen <= 1'b1;
    end

    // Keep tap_index inside both banks, also between updates, when the pick registers still load
    a_tap_index_bound: assert property (
        @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
        tap_index <= 6'd35
    );

    // Pick only inside the banks while updating
    a_pick_select_in_range: assert property (
        @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
        updating |-> tap_index <= 6'd35
    );

    // Carry a valid index through every stage
    a_stage_index_in_range: assert property (
        @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
        (!pick_valid || pick_index <= 6'd35) && (!step_valid || step_index <= 6'd35)
        && (!leak_valid || leak_index <= 6'd35) && (!clamp_valid || clamp_index <= 6'd35)
    );

endmodule

bind row_reader row_reader_checks u_row_reader_checks (.*);
bind tap_update tap_update_checks u_tap_update_checks (.*);
