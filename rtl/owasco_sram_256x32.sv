// Single-port 256-word by 32-bit array wrapper around the fakeram7_256x32 macro.
module owasco_sram_256x32 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          enable,
  input  logic          write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // Shift mode must never disturb the array contents
  logic chip_enable;
  assign chip_enable = enable & ~scan_en;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
