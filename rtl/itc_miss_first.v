// Lowest request of a vector

module itc_miss_first #(
    parameter WIDTH = 16
) (
    input  wire [WIDTH-1:0] request,
    output wire [WIDTH-1:0] grant
);

    // Mask every request above the lowest
    reg [WIDTH-1:0] below;

    integer position;

    always @(*) begin
        below[0] = 1'b0;
        for (position = 1; position < WIDTH; position = position + 1) begin
            below[position] = below[position-1] | request[position-1];
        end
    end

    assign grant = request & ~below;

endmodule
