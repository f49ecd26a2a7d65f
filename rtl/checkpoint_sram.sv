// One checkpoint bank of 64 words held in a fakeram7_128x64 macro
module checkpoint_sram (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  // The clock enable may be wider than the chip enable, since a macro with
  // ce_in low neither reads nor writes and holds rd_out.
  macro_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  // Only 64 checkpoint IDs exist, so the upper half of the macro is unused
  fakeram7_128x64 u_macro (
    .rd_out  (read_data),
    .addr_in ({1'b0, address}),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (chip_enable)
  );

endmodule
