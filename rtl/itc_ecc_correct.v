// Way word correction

module itc_ecc_correct (
  input  [56:0] data,
  input  [5:0]  syndrome,
  input         parity,
  output [56:0] corrected,
  output        single_error,
  output        double_error
);

  // Codeword position of data bit index
  function [5:0] data_position;
    input integer index;
    integer position;
    integer count;
    begin
      data_position = 6'd0;
      count = 0;
      for (position = 3; position < 64; position = position + 1) begin
        if ((position & (position - 1)) != 0) begin
          if (count == index)
            data_position = position[5:0];
          count = count + 1;
        end
      end
    end
  endfunction

  genvar index;

  // Flip the bit that the syndrome names
  generate
    for (index = 0; index < 57; index = index + 1) begin : g_data
      localparam [5:0] POSITION = data_position(index);
      assign corrected[index] = data[index] ^ (parity && syndrome == POSITION);
    end
  endgenerate

  // Classify the error
  assign single_error = parity;
  assign double_error = !parity && syndrome != 6'd0;

endmodule
