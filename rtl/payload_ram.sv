// Payload memory of 32 words of 92 bits, built from two 32x46 register files.
module payload_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [91:0] write_data,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [91:0] read_data
);

  // LOW HALF
  fakeregfile_32x46 u_low (
    .rdata_out (read_data[45:0]),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .wdata_in  (write_data[45:0]),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

  // HIGH HALF
  fakeregfile_32x46 u_high (
    .rdata_out (read_data[91:46]),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .wdata_in  (write_data[91:46]),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
