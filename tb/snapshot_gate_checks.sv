// Snapshot clock gate checks

`timescale 1ns/1ps

module gated_clock_check (
    input logic clk,
    input logic gated_clk,
    input logic pin_enable,
    input logic scan_en
);

    longint unsigned rises = 0;
    longint unsigned judged_rises = 0;
    longint unsigned edges_checked = 0;
    longint unsigned edges_open = 0;
    longint unsigned edges_unknown = 0;
    bit armed = 1'b0;
    bit edge_taken = 1'b0;
    bit expect_known = 1'b0;
    bit expect_rise = 1'b0;
    realtime edge_time = 0.0;
    logic enable_seen;
    logic scan_seen;

    // Count every rising edge at the macro pin, which may only come with a rising edge of the ungated clock.
    // The gated clock is derived from the ungated one, so the ungated clock is already high here for a good gate.
    always @(posedge gated_clk) begin
        rises++;
        if (armed && clk !== 1'b1)
            $error("snapshot_gate_checks: %m: rising edge at the macro pin at %0.3f ns while the clock is low",
                   $realtime);
    end

    // Take the enable pin and scan_en on the ungated edge, before the edge's own updates land
    always @(posedge clk) begin
        if (armed) begin
            edge_taken = 1'b1;
            edge_time = $realtime;
            enable_seen = pin_enable;
            scan_seen = scan_en;
            expect_known = scan_en === 1'b1 || (scan_en === 1'b0 && !$isunknown(pin_enable));
            expect_rise = scan_en === 1'b1 || pin_enable === 1'b1;
        end
    end

    // Judge the edge half a cycle later. A gated rise lands in the same time step as the ungated edge, so
    // reading the gated clock there would race, while no correct gate rises on the falling edge.
    always @(negedge clk) begin
        if (edge_taken && expect_known) begin
            edges_checked++;
            if (expect_rise)
                edges_open++;
            if (rises - judged_rises != (expect_rise ? 1 : 0))
                $error("snapshot_gate_checks: %m: %0d rising edges at the macro pin for the clock edge at %0.3f ns, %s",
                       rises - judged_rises, edge_time,
                       $sformatf("expected %0d (enable pin %b, scan_en %b)", expect_rise, enable_seen, scan_seen));
        end else if (edge_taken) begin
            edges_unknown++;
        end
        judged_rises = rises;
        edge_taken = 1'b0;
        armed = 1'b1;
    end

    // Report the count, so that a check that saw no edge fails
    final begin
        $display("snapshot_gate_checks: %m: %0d clock edges checked, %0d with the gate open, %0d %s",
                 edges_checked, edges_open, edges_unknown, "with an unknown enable");
        if (edges_checked == 0)
            $error("snapshot_gate_checks: %m: checked no clock edge");
    end

endmodule

module snapshot_gate_checks (
    input logic write_clk,
    input logic read_clk,
    input logic scan_en,
    input logic write_pin_clk,
    input logic write_pin_enable,
    input logic read_pin_clk,
    input logic read_pin_enable
);

    gated_clock_check u_write (
        .clk        (write_clk),
        .gated_clk  (write_pin_clk),
        .pin_enable (write_pin_enable),
        .scan_en    (scan_en)
    );

    gated_clock_check u_read (
        .clk        (read_clk),
        .gated_clk  (read_pin_clk),
        .pin_enable (read_pin_enable),
        .scan_en    (scan_en)
    );

endmodule

bind snapshot_ram snapshot_gate_checks u_snapshot_gate_checks (
    .write_clk        (write_clk),
    .read_clk         (read_clk),
    .scan_en          (scan_en),
    .write_pin_clk    (u_macro.wclk),
    .write_pin_enable (u_macro.wen_in),
    .read_pin_clk     (u_macro.rclk),
    .read_pin_enable  (u_macro.ren_in)
);
