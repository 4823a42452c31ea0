// PLRU memory wrapper

module itc_plru_ram (
  input         clk,
  input         read_enable,
  input  [4:0]  read_address,
  output [45:0] read_data,
  input         write_enable,
  input  [4:0]  write_address,
  input  [45:0] write_data,
  input  [45:0] write_mask
);

  // Drive both ports from one clock
  fakeregfile_32x46 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  (write_mask),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
