// Way word encoder

module itc_ecc_encode (
  input  [56:0] data,
  output [63:0] word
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

  // Data bits covered by one check bit
  function [56:0] check_cover;
    input integer check;
    integer index;
    integer position;
    begin
      for (index = 0; index < 57; index = index + 1) begin
        position = {26'd0, data_position(index)};
        check_cover[index] = ((position >> check) & 1) != 0;
      end
    end
  endfunction

  // Data bits at positions of even weight
  function [56:0] parity_cover;
    input integer count;
    integer index;
    begin
      parity_cover = 57'd0;
      for (index = 0; index < count; index = index + 1)
        parity_cover[index] = ~^data_position(index);
    end
  endfunction

  genvar index;
  genvar check;

  // Place data bits
  generate
    for (index = 0; index < 57; index = index + 1) begin : g_data
      assign word[data_position(index)] = data[index];
    end
  endgenerate

  // Form check bits
  generate
    for (check = 0; check < 6; check = check + 1) begin : g_check
      localparam [56:0] COVER = check_cover(check);
      assign word[1 << check] = ^(data & COVER);
    end
  endgenerate

  // The overall parity is taken from the data alone, which equals the XOR of bits 63:1 and saves a level.
  localparam [56:0] PARITY_COVER = parity_cover(57);
  assign word[0] = ^(data & PARITY_COVER);

endmodule
