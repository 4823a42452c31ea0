// Way word syndrome

module itc_ecc_check (
  input  [63:0] word,
  output [56:0] data,
  output [5:0]  syndrome,
  output        parity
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

  // Positions covered by one check bit
  function [63:0] syndrome_cover;
    input integer check;
    integer position;
    begin
      for (position = 0; position < 64; position = position + 1)
        syndrome_cover[position] = ((position >> check) & 1) != 0;
    end
  endfunction

  genvar index;
  genvar check;

  // Pick data bits
  generate
    for (index = 0; index < 57; index = index + 1) begin : g_data
      assign data[index] = word[data_position(index)];
    end
  endgenerate

  // Form syndrome
  generate
    for (check = 0; check < 6; check = check + 1) begin : g_syndrome
      localparam [63:0] COVER = syndrome_cover(check);
      assign syndrome[check] = ^(word & COVER);
    end
  endgenerate

  assign parity = ^word;

endmodule
