// Fill victim choice

module itc_miss_victim (
    input  wire [3:0]   match,
    input  wire [3:0]   valid_way,
    input  wire [3:0]   uncorrectable,
    input  wire [2:0]   plru,
    input  wire [3:0]   way_lock,
    input  wire [227:0] data,
    output wire         present,
    output wire         install,
    output reg  [1:0]   way,
    output wire         dirty,
    output wire [25:0]  tag,
    output wire [15:0]  lpi,
    output wire [5:0]   collection
);

    wire [3:0] open = ~way_lock;
    wire [3:0] broken = uncorrectable & open;
    wire [3:0] empty = ~valid_way & open;

    assign present = |match;
    assign install = ~present & (|open);

    // Follow the tree past locked ways
    wire       high_half = plru[0] ? (open[2] | open[3]) : ~(open[0] | open[1]);
    wire       low_way = open[{1'b0, plru[1]}] ? plru[1] : ~plru[1];
    wire       high_way = open[{1'b1, plru[2]}] ? plru[2] : ~plru[2];
    wire [1:0] tree_way = high_half ? {1'b1, high_way} : {1'b0, low_way};

    // Prefer an uncorrectable way, then an empty one
    always @(*) begin
        casez ({broken, empty})
            8'b???1_????: way = 2'd0;
            8'b??10_????: way = 2'd1;
            8'b?100_????: way = 2'd2;
            8'b1000_????: way = 2'd3;
            8'b0000_???1: way = 2'd0;
            8'b0000_??10: way = 2'd1;
            8'b0000_?100: way = 2'd2;
            8'b0000_1000: way = 2'd3;
            default: way = tree_way;
        endcase
    end

    // Read the victim word
    assign tag = data[57*way +: 26];
    assign lpi = data[57*way+26 +: 16];
    assign collection = data[57*way+42 +: 6];

    // Take the dirty bit by majority, and never from an uncorrectable way
    wire [2:0] dirty_copies = data[57*way+49 +: 3];

    assign dirty = valid_way[way] & ((dirty_copies[0] & dirty_copies[1]) | (dirty_copies[0] & dirty_copies[2])
                                   | (dirty_copies[1] & dirty_copies[2]));

endmodule
