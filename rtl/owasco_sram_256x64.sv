// Single-port 256-word by 64-bit array wrapper around the fakeram_256x64 macro.
module owasco_sram_256x64 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          enable,
  input  logic          write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Shift mode must never disturb the array contents
  logic chip_enable;
  assign chip_enable = enable & ~scan_en;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
