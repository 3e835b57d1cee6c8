// Snapshot memory

module snapshot_mem (
    input  logic         write_clk,
    input  logic         read_clk,
    input  logic         scan_en,
    input  logic         write_enable,
    input  logic [6:0]   write_address,
    input  logic [639:0] write_data,
    input  logic         read_enable,
    input  logic [6:0]   read_address,
    output logic [639:0] read_data
);

    for (genvar p = 0; p < 10; p++) begin : plane
        snapshot_ram u_ram (
            .write_clk     (write_clk),
            .read_clk      (read_clk),
            .scan_en       (scan_en),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    (write_data[64 * p +: 64]),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (read_data[64 * p +: 64])
        );
    end

endmodule
