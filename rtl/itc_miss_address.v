// Table entry address

module itc_miss_address (
    input  wire [35:0] key,
    input  wire [47:4] table_base,
    input  wire [4:0]  event_bits,
    output wire [47:4] address
);

    // Place the device above the event bits
    wire [35:0] device_shifted = {16'd0, key[35:16]} << event_bits;
    wire [35:0] offset = device_shifted | {20'd0, key[15:0]};

    // Add the base, wrapping at 2**48
    assign address = table_base + {8'd0, offset};

endmodule
