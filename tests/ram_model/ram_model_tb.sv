// Macro model read hold testbench

`timescale 1ns/1ps

module ram_model_tb;

    logic rclk = 1'b0;
    logic wclk = 1'b0;
    logic ren_in = 1'b0;
    logic wen_in = 1'b0;
    logic [6:0] raddr_in = '0;
    logic [6:0] waddr_in = '0;
    logic [63:0] wdata_in = '0;
    logic [63:0] wmask_in = '1;
    logic [63:0] rdata_out;
    int checks = 0;
    int failures = 0;

    fakeregfile_128x64 dut (
        .rclk      (rclk),
        .wclk      (wclk),
        .ren_in    (ren_in),
        .wen_in    (wen_in),
        .raddr_in  (raddr_in),
        .waddr_in  (waddr_in),
        .wdata_in  (wdata_in),
        .wmask_in  (wmask_in),
        .rdata_out (rdata_out)
    );

    function automatic logic [63:0] pattern(input int address);
        return {32'(address) ^ 32'hA5C3_0F00, ~32'(address * 32'h9E37_79B9)};
    endfunction

    // Pins move 0.2 ns after an edge and are held through the next one
    task automatic write_word(input int address, input logic [63:0] data, input logic [63:0] mask = '1);
        wen_in = 1'b1;
        waddr_in = 7'(address);
        wdata_in = data;
        wmask_in = mask;
        #0.3 wclk = 1'b1;
        #0.2 wen_in = 1'b0;
        waddr_in = 'x;
        wdata_in = 'x;
        #0.3 wclk = 1'b0;
        #0.2;
    endtask

    task automatic write_idle_edge(input int address);
        wen_in = 1'b0;
        waddr_in = 7'(address);
        wdata_in = ~pattern(address);
        #0.3 wclk = 1'b1;
        #0.5 wclk = 1'b0;
        #0.2;
    endtask

    task automatic read_edge(input logic enable, input logic [6:0] address);
        ren_in = enable;
        raddr_in = address;
        #0.3 rclk = 1'b1;
        #0.5 rclk = 1'b0;
        #0.2;
    endtask

    task automatic expect_data(input logic [63:0] expected, input string what);
        checks++;
        if (rdata_out !== expected) begin
            failures++;
            $display("BENCH FAIL at %0.3f ns: %s, rdata_out %h, expected %h", $realtime, what, rdata_out, expected);
            $error("bench check failed");
        end
    endtask

    initial begin
        logic [63:0] held;

        // Fill the array
        $display("ram_model_tb: writes");
        for (int address = 0; address < 128; address++)
            write_word(address, pattern(address));

        // Read every word back
        $display("ram_model_tb: reads");
        for (int address = 0; address < 128; address++) begin
            read_edge(1'b1, 7'(address));
            expect_data(pattern(address), $sformatf("read of word %0d", address));
        end

        // An edge without write enable leaves the array alone
        write_idle_edge(5);
        read_edge(1'b1, 7'd5);
        expect_data(pattern(5), "word 5 after a write clock edge without wen_in");

        // Masked write
        write_word(6, 64'h0, 64'h0000_0000_FFFF_0000);
        read_edge(1'b1, 7'd6);
        expect_data(pattern(6) & ~64'h0000_0000_FFFF_0000, "word 6 after a masked write");
        write_word(6, pattern(6));

        // Hold on a gated-off clock: ren_in low and no edge, while the address moves and the word is rewritten
        $display("ram_model_tb: hold with the read clock gated off");
        read_edge(1'b1, 7'd10);
        held = pattern(10);
        ren_in = 1'b0;
        raddr_in = 7'd11;
        write_word(10, 64'h0123_4567_89AB_CDEF);
        #2.0;
        expect_data(held, "rdata_out with the read clock stopped");

        // Hold on a free clock: edges with ren_in low, on other words and on the rewritten one
        $display("ram_model_tb: hold on free read clock edges without ren_in");
        for (int address = 0; address < 128; address += 9) begin
            read_edge(1'b0, 7'(address));
            expect_data(held, $sformatf("rdata_out after an edge without ren_in at word %0d", address));
        end
        read_edge(1'b0, 7'd10);
        expect_data(held, "rdata_out after an edge without ren_in at its own rewritten word");

        // Hold with an unknown address and ren_in low
        $display("ram_model_tb: hold with an unknown read address");
        repeat (4) begin
            read_edge(1'b0, 'x);
            expect_data(held, "rdata_out after an edge with raddr_in unknown and ren_in low");
        end

        // A read after the hold returns the new word
        read_edge(1'b1, 7'd10);
        expect_data(64'h0123_4567_89AB_CDEF, "read of the rewritten word after the hold");
        write_word(10, pattern(10));

        // Hold across edges without ren_in while writes go on
        $display("ram_model_tb: hold while the write port runs");
        read_edge(1'b1, 7'd20);
        held = pattern(20);
        for (int address = 0; address < 128; address++) begin
            write_word(address, ~pattern(address));
            read_edge(1'b0, 7'(address));
            expect_data(held, $sformatf("rdata_out after an edge without ren_in beside a write of word %0d", address));
        end
        read_edge(1'b1, 7'd20);
        expect_data(~pattern(20), "read of word 20 after the writes");

        if (failures == 0) begin
            $display("ram_model_tb: %0d checks passed", checks);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d of %0d checks failed", failures, checks);
        end
        $finish;
    end

endmodule
