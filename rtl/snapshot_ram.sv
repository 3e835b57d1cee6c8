// Snapshot bit plane memory

module snapshot_ram (
    input  logic        write_clk,
    input  logic        read_clk,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data
);

    // Keep scan shift from writing the array
    fakeregfile_128x64 u_macro (
        .rclk      (read_clk),
        .wclk      (write_clk),
        .ren_in    (read_enable),
        .wen_in    (write_enable & ~scan_en),
        .raddr_in  (read_address),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (read_data)
    );

endmodule
