// Snapshot RAM gate testbench

`timescale 1ns/1ps

module snapshot_ram_tb;

    real write_period = 1.2044;
    real read_period = 0.9411;
    real scan_period = 10.0;
    int unsigned seed = 1;
    int checks = 0;
    int failures = 0;

    // Clocks, with the design's muxes ahead of the RAM
    logic write_func_clk = 1'b0;
    logic read_func_clk = 1'b0;
    logic scan_clk = 1'b0;
    logic test_mode = 1'b0;
    bit functional_clocks_on = 1'b0;
    bit scan_clock_on = 1'b0;
    logic write_clk;
    logic read_clk;

    assign write_clk = test_mode ? scan_clk : write_func_clk;
    assign read_clk = test_mode ? scan_clk : read_func_clk;

    // Stimulus, launched as the design launches it
    logic scan_en = 1'b0;
    logic write_enable = 1'b0;
    logic [6:0] write_address = '0;
    logic [63:0] write_data = '0;
    logic read_enable = 1'b0;
    logic [6:0] read_address = '0;
    logic [63:0] read_data;
    int write_percent = 50;
    int read_percent = 50;

    snapshot_ram dut (
        .write_clk     (write_clk),
        .read_clk      (read_clk),
        .scan_en       (scan_en),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    `define FAIL(message) \
        do begin \
            failures++; \
            $display("BENCH FAIL at %0.3f ns: %s", $realtime, message); \
            $error("bench check failed"); \
        end while (1'b0)

    // Write stage on the falling edge, read stage on the rising edge
    always @(negedge write_clk) begin
        write_enable <= ($urandom_range(99) < write_percent);
        write_address <= 7'($urandom);
        write_data <= {$urandom, $urandom};
    end

    always @(posedge read_clk) begin
        read_enable <= ($urandom_range(99) < read_percent);
        read_address <= 7'($urandom);
    end

    // Reference array and the word that the last read returned
    logic [63:0] reference [128];
    realtime written_at [128];
    logic [63:0] expected_data;
    bit expected_known = 1'b0;

    initial begin
        for (int i = 0; i < 128; i++) written_at[i] = -1.0;
    end

    always @(posedge write_clk) begin
        if (write_enable === 1'b1 && scan_en === 1'b0) begin
            reference[write_address] = write_data;
            written_at[write_address] = $realtime;
        end
    end

    // A read on the very edge that writes its address may return either word, so it is not judged
    always @(posedge read_clk) begin
        if (read_enable === 1'b1) begin
            expected_data = reference[read_address];
            expected_known = written_at[read_address] >= 0.0 && written_at[read_address] != $realtime;
        end
    end

    // Compare the read word half a cycle later, and every cycle after it while no read follows
    always @(negedge read_clk) begin
        if (expected_known) begin
            checks++;
            if (read_data !== expected_data)
                `FAIL($sformatf("read data %h, expected %h", read_data, expected_data));
        end
    end

    // Clock generators
    initial begin
        #0.13;
        forever begin
            if (functional_clocks_on) begin
                write_func_clk = 1'b1;
                #(write_period / 2.0);
                write_func_clk = 1'b0;
                #(write_period / 2.0);
            end else begin
                #0.1;
            end
        end
    end

    initial begin
        #0.31;
        forever begin
            if (functional_clocks_on) begin
                read_func_clk = 1'b1;
                #(read_period / 2.0);
                read_func_clk = 1'b0;
                #(read_period / 2.0);
            end else begin
                #0.1;
            end
        end
    end

    initial begin
        forever begin
            if (scan_clock_on) begin
                #(scan_period / 2.0);
                scan_clk = 1'b1;
                #(scan_period / 2.0);
                scan_clk = 1'b0;
            end else begin
                #0.1;
            end
        end
    end

    // Stop every clock low, so that the mode pins move between edges
    task automatic stop_clocks();
        functional_clocks_on = 1'b0;
        scan_clock_on = 1'b0;
        wait (write_func_clk === 1'b0 && read_func_clk === 1'b0 && scan_clk === 1'b0);
        #1.0;
    endtask

    task automatic run_functional(input int cycles);
        stop_clocks();
        test_mode = 1'b0;
        scan_en = 1'b0;
        #1.0;
        functional_clocks_on = 1'b1;
        repeat (cycles) @(posedge read_func_clk);
    endtask

    task automatic run_test_mode(input logic shift, input int cycles);
        stop_clocks();
        test_mode = 1'b1;
        scan_en = shift;
        #1.0;
        scan_clock_on = 1'b1;
        repeat (cycles) @(posedge scan_clk);
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        fork
            begin
                #100000.0;
                `FAIL("watchdog: run did not end within 100 us");
                $finish;
            end
        join_none

        // Functional traffic at several enable duties
        $display("snapshot_ram_tb: functional clocks, enables at 50%%");
        run_functional(1500);
        write_percent = 100;
        read_percent = 100;
        $display("snapshot_ram_tb: functional clocks, enables always on");
        run_functional(300);
        write_percent = 5;
        read_percent = 5;
        $display("snapshot_ram_tb: functional clocks, enables at 5%%");
        run_functional(300);

        // Shift, then capture cycles in test mode, then functional again
        write_percent = 50;
        read_percent = 50;
        $display("snapshot_ram_tb: shift on scan_clk");
        run_test_mode(1'b1, 200);
        $display("snapshot_ram_tb: test mode without shift on scan_clk");
        run_test_mode(1'b0, 200);
        $display("snapshot_ram_tb: shift with the enables off");
        write_percent = 0;
        read_percent = 0;
        run_test_mode(1'b1, 100);
        write_percent = 50;
        read_percent = 50;
        $display("snapshot_ram_tb: functional clocks after test mode");
        run_functional(500);
        stop_clocks();

        if (checks == 0)
            `FAIL("no read was judged");
        if (failures == 0) begin
            $display("snapshot_ram_tb: %0d read checks passed", checks);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d of %0d read checks failed", failures, checks);
        end
        $finish;
    end

endmodule
