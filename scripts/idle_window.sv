// Idle window of the workload run

import "DPI-C" function void trace_window(input int open);

// The engine is stopped from the end of the bring-up and the first commit until software writes CTRL, and the
// DSP port streams channel data from its first nonzero cycle, so the window runs from that cycle to the CTRL
// write address.
module idle_window_probe (
    input logic         rx_rst_n,
    input logic         core_rst_n,
    input logic [447:0] dsp_sample,
    input logic [127:0] dsp_decision,
    input logic [63:0]  dsp_error,
    input logic         cfg_awvalid,
    input logic [15:0]  cfg_awaddr
);

    localparam logic [15:0] CTRL = 16'h0004;

    bit streaming = 1'b0;
    bit closed = 1'b0;

    always @(dsp_sample or dsp_decision or dsp_error) begin
        if (!streaming && rx_rst_n === 1'b1 && core_rst_n === 1'b1
                && (|{dsp_sample, dsp_decision, dsp_error}) === 1'b1) begin
            streaming = 1'b1;
            trace_window(1);
            $display("idle_window: opened at %0.3f ns", $realtime);
        end
    end

    always @(cfg_awvalid or cfg_awaddr) begin
        if (streaming && !closed && cfg_awvalid === 1'b1 && cfg_awaddr === CTRL) begin
            closed = 1'b1;
            trace_window(0);
            $display("idle_window: closed at %0.3f ns", $realtime);
        end
    end

endmodule

bind coua_eqa idle_window_probe u_idle_window (
    .rx_rst_n     (rx_rst_n),
    .core_rst_n   (core_rst_n),
    .dsp_sample   (dsp_sample),
    .dsp_decision (dsp_decision),
    .dsp_error    (dsp_error),
    .cfg_awvalid  (cfg_awvalid),
    .cfg_awaddr   (cfg_awaddr)
);
