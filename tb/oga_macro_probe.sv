module oga_macro_probe (
  input logic rclk,
  input logic ren_in,
  input logic wclk,
  input logic wen_in
);

  int index;

  initial begin
    index = oga_tb_env_pkg::place_probe($sformatf("%m"));
  end

  always @(posedge rclk) begin
    if (ren_in && index >= 0) begin
      oga_tb_env_pkg::probed_reads[index / 8][index % 8] += 1;
    end
  end

  always @(posedge wclk) begin
    if (wen_in && index >= 0) begin
      oga_tb_env_pkg::probed_writes[index / 8][index % 8] += 1;
    end
  end

endmodule

bind fakeregfile_128x64 oga_macro_probe u_access_probe (
  .rclk   (rclk),
  .ren_in (ren_in),
  .wclk   (wclk),
  .wen_in (wen_in)
);
