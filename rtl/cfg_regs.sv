// Configuration register file

module cfg_regs (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         write_fire,
    input  logic [15:0]  write_address,
    input  logic [31:0]  write_data,
    input  logic [3:0]   write_strobe,
    output logic         write_error,
    input  logic         read_fire,
    input  logic [15:0]  read_address,
    output logic [31:0]  read_value,
    output logic         read_error,
    output logic         read_deferred,
    output logic         snapshot_ready,
    output logic [31:0]  snapshot_word,
    output logic         irq,

    output logic         ctrl_enable,
    output logic         ctrl_hold,
    output logic         start_command,
    output logic         commit_command,
    output logic         coef_command,
    output logic [5:0]   coef_index,
    output logic [9:0]   coef_value,
    output logic         peak_command,
    output logic [4:0]   peak_value,
    output logic         trigger_level,
    output logic [15:0]  capture_holdoff,
    output logic         capture_trigger_mode,
    output logic [5:0]   update_step,
    output logic [5:0]   update_leak,
    output logic [8:0]   update_clamp,
    output logic [13:0]  update_deadzone,
    output logic [11:0]  ctle_target,
    output logic [11:0]  ctle_hysteresis,
    output logic         ctle_enable,
    output logic         readback_pending,
    output logic [3:0]   rb_plane,
    output logic [6:0]   rb_row,

    input  logic         busy,
    input  logic         snapshot_valid,
    input  logic         readback_ready,
    input  logic         readback_complete,
    input  logic         rx_in_reset,
    input  logic [2:0]   state,
    input  logic [15:0]  iterations,
    input  logic [15:0]  corr_cycles,
    input  logic         iteration_event,
    input  logic         commit_event,
    input  logic         trigger_clear,
    input  logic [63:0]  rb_data,
    input  logic [359:0] working_bank,
    input  logic [539:0] corr_total,
    input  logic [19:0]  hf_energy,
    input  logic [19:0]  lf_energy,
    input  logic [79:0]  level_sum,
    input  logic [55:0]  level_count,
    input  logic [4:0]   ctle_peak
);

    localparam logic [5:0] ID = 6'h00;
    localparam logic [5:0] CTRL = 6'h01;
    localparam logic [5:0] COMMAND = 6'h02;
    localparam logic [5:0] STATUS = 6'h03;
    localparam logic [5:0] IRQ_STATUS = 6'h04;
    localparam logic [5:0] IRQ_ENABLE = 6'h05;
    localparam logic [5:0] ITERATIONS = 6'h06;
    localparam logic [5:0] CORR_CYCLES = 6'h07;
    localparam logic [5:0] CAPTURE = 6'h08;
    localparam logic [5:0] TRIGGER = 6'h09;
    localparam logic [5:0] UPDATE = 6'h0A;
    localparam logic [5:0] DEADZONE = 6'h0B;
    localparam logic [5:0] CTLE_TARGET = 6'h0C;
    localparam logic [5:0] CTLE_CTRL = 6'h0D;
    localparam logic [5:0] HF_ENERGY = 6'h10;
    localparam logic [5:0] LF_ENERGY = 6'h11;
    localparam logic [5:0] LEVEL_SUM = 6'h14;
    localparam logic [5:0] LEVEL_COUNT = 6'h18;

    localparam logic [31:0] BLOCK_ID = 32'h4551_4131;

    logic [1:0]  irq_status;
    logic [1:0]  irq_enable;
    logic [1:0]  irq_status_next;
    logic [1:0]  irq_enable_next;
    logic        rb_half;
    logic [31:0][9:0] coef_low;
    logic [3:0][9:0] coef_high;
    logic [31:0][14:0] corr_low;
    logic [3:0][14:0] corr_high;

    // Split the banks at entry 32, so that every select stays inside its part.
    // Indices 36 to 63 then pick an entry of the upper part, and the decode refuses them.
    assign {coef_high, coef_low} = working_bank;
    assign {corr_high, corr_low} = corr_total;

    // Merge the strobed bytes into a register word
    function automatic logic [27:0] merge(input logic [27:0] current, input logic [27:0] data,
                                          input logic [3:0] strobe);
        for (int position = 0; position < 28; position++)
            merge[position] = strobe[position / 8] ? data[position] : current[position];
    endfunction

    // Current register words
    logic [31:0] ctrl_word;
    logic [31:0] status_word;
    logic [31:0] capture_word;
    logic [31:0] update_word;
    logic [31:0] deadzone_word;
    logic [31:0] target_word;
    logic [31:0] ctle_ctrl_word;

    assign ctrl_word = {30'd0, ctrl_hold, ctrl_enable};
    assign status_word = {25'd0, state, rx_in_reset, readback_ready, snapshot_valid, busy};
    assign capture_word = {15'd0, capture_trigger_mode, capture_holdoff};
    assign update_word = {7'd0, update_clamp, 2'd0, update_leak, 2'd0, update_step};
    assign deadzone_word = {18'd0, update_deadzone};
    assign target_word = {4'd0, ctle_hysteresis, 4'd0, ctle_target};
    assign ctle_ctrl_word = {19'd0, ctle_peak, 7'd0, ctle_enable};

    // Decode the write address
    logic        write_low;
    logic        write_coef;
    logic        write_corr;
    logic        write_snapshot;
    logic [5:0]  write_index;
    logic        write_mapped;
    logic        write_refused;
    logic        write_ok;
    logic [27:0] write_merged;
    logic        start_bit;
    logic        commit_bit;

    assign write_index = write_address[7:2];
    assign write_low = write_address[15:8] == 8'h00;
    assign write_coef = write_address[15:8] == 8'h01 && write_index < 6'd36;
    assign write_corr = write_address[15:8] == 8'h02 && write_index < 6'd36;
    assign write_snapshot = write_address[15] && write_address[14:10] < 5'd10;

    always_comb begin
        write_mapped = write_coef | write_corr | write_snapshot;
        if (write_low) begin
            case (write_index)
                ID, CTRL, COMMAND, STATUS, IRQ_STATUS, IRQ_ENABLE, ITERATIONS, CORR_CYCLES,
                CAPTURE, TRIGGER, UPDATE, DEADZONE, CTLE_TARGET, CTLE_CTRL, HF_ENERGY,
                LF_ENERGY, LEVEL_SUM, LEVEL_SUM + 6'd1, LEVEL_SUM + 6'd2, LEVEL_SUM + 6'd3,
                LEVEL_COUNT, LEVEL_COUNT + 6'd1, LEVEL_COUNT + 6'd2, LEVEL_COUNT + 6'd3:
                    write_mapped = 1'b1;
                default:
                    write_mapped = 1'b0;
            endcase
        end
    end

    assign start_bit = write_strobe[0] & write_data[0];
    assign commit_bit = write_strobe[0] & write_data[1];

    always_comb begin
        write_refused = 1'b0;
        if (write_coef)
            write_refused = busy;
        if (write_low) begin
            case (write_index)
                COMMAND:
                    write_refused = (start_bit & commit_bit)
                                  | (start_bit & (busy | ctrl_hold | rx_in_reset))
                                  | (commit_bit & (busy | rx_in_reset));
                TRIGGER:
                    write_refused = start_bit & rx_in_reset;
                CTLE_CTRL:
                    write_refused = write_strobe[1] & busy;
                default:
                    write_refused = 1'b0;
            endcase
        end
    end

    assign write_error = write_address[1:0] != 2'd0 || !write_mapped || write_refused;
    assign write_ok = write_fire & ~write_error;

    // Select the old word so that unstrobed bytes keep their value
    logic [27:0] write_current;

    always_comb begin
        if (write_coef) begin
            write_current = {18'd0, write_index[5] ? coef_high[write_index[1:0]] : coef_low[write_index[4:0]]};
        end else begin
            case (write_index)
                CTRL: write_current = ctrl_word[27:0];
                CAPTURE: write_current = capture_word[27:0];
                UPDATE: write_current = update_word[27:0];
                DEADZONE: write_current = deadzone_word[27:0];
                default: write_current = target_word[27:0];
            endcase
        end
    end

    assign write_merged = merge(write_current, write_data[27:0], write_strobe);

    // Load the read-write registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ctrl_enable <= 1'b0;
            ctrl_hold <= 1'b0;
            capture_holdoff <= 16'd0;
            capture_trigger_mode <= 1'b0;
            update_step <= 6'd0;
            update_leak <= 6'd0;
            update_clamp <= 9'd511;
            update_deadzone <= 14'd0;
            ctle_target <= 12'd256;
            ctle_hysteresis <= 12'd0;
            ctle_enable <= 1'b0;
            irq_enable <= 2'd0;
        end else if (write_ok && write_low) begin
            case (write_index)
                CTRL: begin
                    ctrl_enable <= write_merged[0];
                    ctrl_hold <= write_merged[1];
                end
                CAPTURE: begin
                    capture_holdoff <= write_merged[15:0];
                    capture_trigger_mode <= write_merged[16];
                end
                UPDATE: begin
                    update_step <= write_merged[5:0];
                    update_leak <= write_merged[13:8];
                    update_clamp <= write_merged[24:16];
                end
                DEADZONE: begin
                    update_deadzone <= write_merged[13:0];
                end
                CTLE_TARGET: begin
                    ctle_target <= write_merged[11:0];
                    ctle_hysteresis <= write_merged[27:16];
                end
                CTLE_CTRL: begin
                    if (write_strobe[0])
                        ctle_enable <= write_data[0];
                end
                IRQ_ENABLE: begin
                    if (write_strobe[0])
                        irq_enable <= write_data[1:0];
                end
                default: begin
                end
            endcase
        end
    end

    // Pass commands to the core for one cfg cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_command <= 1'b0;
            commit_command <= 1'b0;
            coef_command <= 1'b0;
            peak_command <= 1'b0;
        end else begin
            start_command <= write_ok && write_low && write_index == COMMAND && start_bit;
            commit_command <= write_ok && write_low && write_index == COMMAND && commit_bit;
            coef_command <= write_ok && write_coef;
            peak_command <= write_ok && write_low && write_index == CTLE_CTRL && write_strobe[1];
        end
    end

    always_ff @(posedge clk) begin
        if (write_ok) begin
            coef_index <= write_index;
            coef_value <= write_merged[9:0];
            peak_value <= write_data[12:8];
        end
    end

    // Keep the trigger level until the core has seen done, a write wins
    always_ff @(posedge clk) begin
        if (!rst_n)
            trigger_level <= 1'b0;
        else if (write_ok && write_low && write_index == TRIGGER && write_strobe[0])
            trigger_level <= write_data[0];
        else if (trigger_clear)
            trigger_level <= 1'b0;
    end

    // Set interrupt bits over clears on the same edge
    always_comb begin
        irq_status_next = irq_status;
        irq_enable_next = irq_enable;
        if (write_ok && write_low && write_index == IRQ_STATUS && write_strobe[0])
            irq_status_next = irq_status & ~write_data[1:0];
        if (write_ok && write_low && write_index == IRQ_ENABLE && write_strobe[0])
            irq_enable_next = write_data[1:0];
        irq_status_next = irq_status_next | {commit_event, iteration_event};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            irq_status <= 2'd0;
            irq <= 1'b0;
        end else begin
            irq_status <= irq_status_next;
            irq <= |(irq_status_next & irq_enable_next);
        end
    end

    // Decode the read address
    logic        read_low;
    logic        read_coef;
    logic        read_corr;
    logic        read_snapshot;
    logic [5:0]  read_index;
    logic [9:0]  coef_word;
    logic [14:0] corr_word;

    assign read_index = read_address[7:2];
    assign read_low = read_address[15:8] == 8'h00;
    assign read_coef = read_address[15:8] == 8'h01 && read_index < 6'd36;
    assign read_corr = read_address[15:8] == 8'h02 && read_index < 6'd36;
    assign read_snapshot = read_address[15];
    assign coef_word = read_index[5] ? coef_high[read_index[1:0]] : coef_low[read_index[4:0]];
    assign corr_word = read_index[5] ? corr_high[read_index[1:0]] : corr_low[read_index[4:0]];

    always_comb begin
        read_value = 32'd0;
        read_error = 1'b0;
        read_deferred = 1'b0;
        if (read_snapshot) begin
            read_error = read_address[14:10] > 5'd9 || !readback_ready;
            read_deferred = !read_error;
        end else if (read_coef) begin
            read_value = {{22{coef_word[9]}}, coef_word};
        end else if (read_corr) begin
            read_value = {{17{corr_word[14]}}, corr_word};
            read_error = busy;
        end else if (read_low) begin
            case (read_index)
                ID: read_value = BLOCK_ID;
                CTRL: read_value = ctrl_word;
                COMMAND: read_value = 32'd0;
                STATUS: read_value = status_word;
                IRQ_STATUS: read_value = {30'd0, irq_status};
                IRQ_ENABLE: read_value = {30'd0, irq_enable};
                ITERATIONS: read_value = {16'd0, iterations};
                CORR_CYCLES: read_value = {16'd0, corr_cycles};
                CAPTURE: read_value = capture_word;
                TRIGGER: read_value = {31'd0, trigger_level};
                UPDATE: read_value = update_word;
                DEADZONE: read_value = deadzone_word;
                CTLE_TARGET: read_value = target_word;
                CTLE_CTRL: read_value = ctle_ctrl_word;
                HF_ENERGY: begin
                    read_value = {12'd0, hf_energy};
                    read_error = busy;
                end
                LF_ENERGY: begin
                    read_value = {12'd0, lf_energy};
                    read_error = busy;
                end
                LEVEL_SUM, LEVEL_SUM + 6'd1, LEVEL_SUM + 6'd2, LEVEL_SUM + 6'd3: begin
                    read_value = {{12{level_sum[20 * read_index[1:0] + 19]}},
                                  level_sum[20 * read_index[1:0] +: 20]};
                    read_error = busy;
                end
                LEVEL_COUNT, LEVEL_COUNT + 6'd1, LEVEL_COUNT + 6'd2, LEVEL_COUNT + 6'd3: begin
                    read_value = {18'd0, level_count[14 * read_index[1:0] +: 14]};
                    read_error = busy;
                end
                default: begin
                    read_error = 1'b1;
                end
            endcase
        end else begin
            read_error = 1'b1;
        end
        if (read_address[1:0] != 2'd0)
            read_error = 1'b1;
        read_deferred = read_deferred & ~read_error;
    end

    // Hold one snapshot request until its word returns
    always_ff @(posedge clk) begin
        if (!rst_n)
            readback_pending <= 1'b0;
        else if (read_fire && read_deferred)
            readback_pending <= 1'b1;
        else if (snapshot_ready)
            readback_pending <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (read_fire && read_deferred) begin
            rb_plane <= read_address[13:10];
            rb_row <= read_address[9:3];
            rb_half <= read_address[2];
        end
    end

    assign snapshot_ready = readback_pending & readback_complete;
    assign snapshot_word = rb_half ? rb_data[63:32] : rb_data[31:0];

endmodule
