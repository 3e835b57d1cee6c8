// Correlator tap

module corr_tap #(
    parameter int LANES = 64,
    parameter int TAP = 0
) (
    input  logic             clk_pipeline,
    input  logic             clk_accumulator,
    input  logic             rst_n,
    input  logic             count_first,
    input  logic [LANES-1:0] error,
    input  logic [LANES-1:0] sign,
    input  logic [LANES-1:0] sign_valid,
    output logic [14:0]      total
);

    localparam int GROUPS = LANES / 8;
    localparam int OFFSET = (TAP > 4) ? (TAP - 4) : (4 - TAP);

    // The total starts from -N of the whole snapshot, so each beat only adds 2P.
    localparam logic [14:0] START = 15'(OFFSET - 8192);

    logic [LANES-1:0] positive;
    logic [GROUPS-1:0][3:0] group_count;
    logic [6:0] product_count;
    logic sum_first;
    logic [14:0] first_total;
    logic [14:0] running_total;

    // Mark the positive valid products
    assign positive = (error ^ sign) & sign_valid;

    // Count groups of eight products
    always_ff @(posedge clk_pipeline) begin
        for (int g = 0; g < GROUPS; g++) begin
            group_count[g] <= count_eight(positive[8*g +: 8]);
        end
    end

    // Add the group counts, and keep this tap's own copy of the restart
    always_ff @(posedge clk_pipeline) begin
        product_count <= add_groups(group_count);
        sum_first <= count_first;
    end

    // Accumulate 2P, selecting the restart after the adders
    assign first_total = START + {7'd0, product_count, 1'b0};
    assign running_total = total + {7'd0, product_count, 1'b0};

    always_ff @(posedge clk_accumulator) begin
        if (!rst_n) begin
            total <= '0;
        end else if (sum_first) begin
            total <= first_total;
        end else begin
            total <= running_total;
        end
    end

    function automatic logic [3:0] count_eight(input logic [7:0] bits);
        logic [3:0] count;
        count = '0;
        for (int i = 0; i < 8; i++) begin
            count = count + {3'd0, bits[i]};
        end
        return count;
    endfunction

    function automatic logic [6:0] add_groups(input logic [GROUPS-1:0][3:0] counts);
        logic [6:0] sum;
        sum = '0;
        for (int g = 0; g < GROUPS; g++) begin
            sum = sum + {3'd0, counts[g]};
        end
        return sum;
    endfunction

endmodule
