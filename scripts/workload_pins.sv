// Clock gate and macro pin log

package pin_log_file;

    int handle = 0;
    bit asked = 1'b0;

    // Open the pin log once, on the first change that any probe sees
    function automatic int opened();
        string path;
        if (!asked) begin
            asked = 1'b1;
            if ($value$plusargs("pin_log=%s", path)) handle = $fopen(path, "w");
        end
        return handle;
    endfunction

endpackage

// Value changes of clock gate pins
module clock_gate_pin_log (
    input logic CLK,
    input logic ENA,
    input logic SE,
    input logic GCLK
);

    // Log each change with its time
    always @(CLK)
        if (pin_log_file::opened() != 0) $fdisplay(pin_log_file::handle, "%0.3f %m CLK %b", $realtime, CLK);
    always @(ENA)
        if (pin_log_file::opened() != 0) $fdisplay(pin_log_file::handle, "%0.3f %m ENA %b", $realtime, ENA);
    always @(SE)
        if (pin_log_file::opened() != 0) $fdisplay(pin_log_file::handle, "%0.3f %m SE %b", $realtime, SE);
    always @(GCLK)
        if (pin_log_file::opened() != 0) $fdisplay(pin_log_file::handle, "%0.3f %m GCLK %b", $realtime, GCLK);

endmodule

// Value changes of macro clock and enable pins
module macro_pin_log (
    input logic wclk,
    input logic rclk,
    input logic wen_in,
    input logic ren_in
);

    // Log each change with its time
    always @(wclk)
        if (pin_log_file::opened() != 0) $fdisplay(pin_log_file::handle, "%0.3f %m wclk %b", $realtime, wclk);
    always @(rclk)
        if (pin_log_file::opened() != 0) $fdisplay(pin_log_file::handle, "%0.3f %m rclk %b", $realtime, rclk);
    always @(wen_in)
        if (pin_log_file::opened() != 0) $fdisplay(pin_log_file::handle, "%0.3f %m wen_in %b", $realtime, wen_in);
    always @(ren_in)
        if (pin_log_file::opened() != 0) $fdisplay(pin_log_file::handle, "%0.3f %m ren_in %b", $realtime, ren_in);

endmodule

// Value changes of the resets
module reset_pin_log (
    input logic rx_rst_n,
    input logic core_rst_n
);

    // Log each change with its time
    always @(rx_rst_n)
        if (pin_log_file::opened() != 0) $fdisplay(pin_log_file::handle, "%0.3f %m rx_rst_n %b", $realtime, rx_rst_n);
    always @(core_rst_n)
        if (pin_log_file::opened() != 0) $fdisplay(pin_log_file::handle, "%0.3f %m core_rst_n %b", $realtime, core_rst_n);

endmodule

bind coua_eqa reset_pin_log u_pin_log (
    .rx_rst_n   (rx_rst_n),
    .core_rst_n (core_rst_n)
);

bind ICGx1_ASAP7_75t_L clock_gate_pin_log u_pin_log (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
);

bind fakeregfile_128x64 macro_pin_log u_pin_log (
    .wclk   (wclk),
    .rclk   (rclk),
    .wen_in (wen_in),
    .ren_in (ren_in)
);
