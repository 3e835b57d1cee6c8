// Snapshot row reader

module row_reader #(
    parameter int LANES = 64
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   start,
    output logic                   busy,
    output logic                   read_first,

    output logic                   ram_ren,
    output logic [6:0]             ram_raddr,
    input  logic [639:0]           ram_rdata,

    output logic                   beat_valid,
    output logic                   beat_first,
    output logic                   beat_last,
    output logic [LANES-1:0]       beat_error,
    output logic [LANES+34:0]      beat_sign,
    output logic [LANES+34:0]      beat_sign_valid,
    output logic [7*LANES-1:0]     beat_sample,
    output logic [2*LANES-1:0]     beat_decision,
    output logic [6:0]             beat_prev_sample,
    output logic                   beat_prev_valid,

    input  logic                   rb_request,
    input  logic [3:0]             rb_plane,
    input  logic [6:0]             rb_row,
    output logic [63:0]            rb_data,
    output logic                   rb_done
);

    localparam int SIGN_PLANE = 6;
    localparam int ERROR_PLANE = 9;
    localparam bit SPACED = (LANES == 32);

    logic streaming;
    logic rdata_valid;
    logic rdata_stream;
    logic rdata_first;
    logic rdata_last;
    logic row_valid;
    logic row_stream;
    logic row_first;
    logic row_last;
    logic readback_pending;
    logic rdata_readback;
    logic row_readback;
    logic [3:0] readback_plane;

    logic [9:0][63:0] row_data;

    // Issue reads, one row ahead of the beats
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            streaming <= 1'b0;
            ram_ren <= 1'b0;
            ram_raddr <= '0;
            read_first <= 1'b0;
        end else begin
            read_first <= start;
            if (start) begin
                streaming <= 1'b1;
                ram_ren <= 1'b1;
                ram_raddr <= '0;
            end else if (rb_request) begin
                ram_ren <= 1'b1;
                ram_raddr <= rb_row;
            end else if (streaming) begin
                if (ram_ren && ram_raddr == 7'd127) begin
                    streaming <= 1'b0;
                    ram_ren <= 1'b0;
                end else if (SPACED && ram_ren) begin
                    ram_ren <= 1'b0;
                end else begin
                    ram_ren <= 1'b1;
                    ram_raddr <= ram_raddr + 7'd1;
                end
            end else begin
                ram_ren <= 1'b0;
            end
        end
    end

    // Track each read to its data
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rdata_valid <= 1'b0;
            rdata_stream <= 1'b0;
            rdata_readback <= 1'b0;
            row_valid <= 1'b0;
            row_stream <= 1'b0;
            row_readback <= 1'b0;
            readback_pending <= 1'b0;
        end else begin
            rdata_valid <= ram_ren;
            rdata_stream <= ram_ren && streaming;
            rdata_readback <= ram_ren && readback_pending;
            row_valid <= rdata_valid;
            row_stream <= rdata_stream;
            row_readback <= rdata_readback;
            if (rb_request) begin
                readback_pending <= 1'b1;
            end else if (ram_ren) begin
                readback_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        rdata_first <= ram_raddr == 7'd0;
        rdata_last <= ram_raddr == 7'd127;
        row_first <= rdata_first;
        row_last <= rdata_last;
        if (rb_request) begin
            readback_plane <= rb_plane;
        end
    end

    // Register the read data
    always_ff @(posedge clk) begin
        if (rdata_valid) begin
            row_data <= ram_rdata;
        end
    end

    // Return a readback word
    always_ff @(posedge clk) begin
        if (row_valid && row_readback) begin
            rb_data <= row_data[readback_plane];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rb_done <= 1'b0;
        end else begin
            rb_done <= row_valid && row_readback;
        end
    end

    // Mark the window edges
    assign beat_sign_valid = {{4{~beat_last}}, {LANES{1'b1}}, {31{~beat_first}}};
    assign beat_prev_valid = ~beat_first;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (beat_valid && beat_last) begin
            busy <= 1'b0;
        end
    end

    if (LANES == 64) begin : g_full_row

        logic [9:0][63:0] beat_row;
        logic [30:0] tail_sign;

        // Move the row into the beat registers
        always_ff @(posedge clk) begin
            if (row_valid && row_stream) begin
                beat_row <= row_data;
                tail_sign <= beat_row[SIGN_PLANE][63:33];
                for (int b = 0; b < 7; b++) begin
                    beat_prev_sample[b] <= beat_row[b][63];
                end
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                beat_valid <= 1'b0;
                beat_first <= 1'b0;
                beat_last <= 1'b0;
            end else begin
                beat_valid <= row_valid && row_stream;
                beat_first <= row_valid && row_stream && row_first;
                beat_last <= row_valid && row_stream && row_last;
            end
        end

        // Take the four precursor signs from the next row
        assign beat_sign = {row_data[SIGN_PLANE][3:0], beat_row[SIGN_PLANE], tail_sign};
        assign beat_error = beat_row[ERROR_PLANE];

        for (genvar i = 0; i < 64; i++) begin : g_lane
            for (genvar b = 0; b < 7; b++) begin : g_bit
                assign beat_sample[7*i+b] = beat_row[b][i];
            end
            assign beat_decision[2*i] = beat_row[7][i];
            assign beat_decision[2*i+1] = beat_row[8][i];
        end

    end else begin : g_half_row

        logic low_load;
        logic high_load;
        logic low_first;
        logic high_last;
        logic [9:0][31:0] upper_half;
        logic [31:1] lower_sign;
        logic [6:0] lower_last_sample;
        logic [9:0][31:0] beat_half;
        logic [66:0] window;

        // Pace two beats per row
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                low_load <= 1'b0;
                high_load <= 1'b0;
            end else begin
                low_load <= row_valid && row_stream;
                high_load <= low_load;
            end
        end

        always_ff @(posedge clk) begin
            low_first <= row_first;
            high_last <= row_last;
        end

        // Keep the upper half for the second beat
        always_ff @(posedge clk) begin
            if (low_load) begin
                for (int p = 0; p < 10; p++) begin
                    upper_half[p] <= row_data[p][63:32];
                end
                lower_sign <= row_data[SIGN_PLANE][31:1];
                for (int b = 0; b < 7; b++) begin
                    lower_last_sample[b] <= row_data[b][31];
                end
            end
        end

        // Load the beat registers with one half row
        always_ff @(posedge clk) begin
            if (low_load) begin
                for (int p = 0; p < 10; p++) begin
                    beat_half[p] <= row_data[p][31:0];
                end
                window <= {row_data[SIGN_PLANE][35:0], upper_half[SIGN_PLANE][31:1]};
                for (int b = 0; b < 7; b++) begin
                    beat_prev_sample[b] <= upper_half[b][31];
                end
            end else if (high_load) begin
                beat_half <= upper_half;
                window <= {row_data[SIGN_PLANE][3:0], upper_half[SIGN_PLANE], lower_sign};
                beat_prev_sample <= lower_last_sample;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                beat_valid <= 1'b0;
                beat_first <= 1'b0;
                beat_last <= 1'b0;
            end else begin
                beat_valid <= low_load || high_load;
                beat_first <= low_load && low_first;
                beat_last <= high_load && high_last;
            end
        end

        assign beat_sign = window;
        assign beat_error = beat_half[ERROR_PLANE];

        for (genvar i = 0; i < 32; i++) begin : g_lane
            for (genvar b = 0; b < 7; b++) begin : g_bit
                assign beat_sample[7*i+b] = beat_half[b][i];
            end
            assign beat_decision[2*i] = beat_half[7][i];
            assign beat_decision[2*i+1] = beat_half[8][i];
        end

    end

endmodule
