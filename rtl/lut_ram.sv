// Lane LUT SRAM wrapper

module lut_ram (
    input  logic        clk,
    input  logic        scan_mode,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

  // Enable the bank that holds the address
  logic ce_low;
  logic ce_high;

  assign ce_low = ce_in & ~addr_in[7];
  assign ce_high = ce_in & addr_in[7];

  // Clock each bank only at its own accesses
  logic gclk_low;
  logic gclk_high;

  clock_gate u_gate_low (
      .clk      (clk),
      .enable   (ce_low),
      .scan_mode(scan_mode),
      .gclk     (gclk_low)
  );

  clock_gate u_gate_high (
      .clk      (clk),
      .enable   (ce_high),
      .scan_mode(scan_mode),
      .gclk     (gclk_high)
  );

  // Keep addresses 0x00 to 0x7F in the low bank and 0x80 to 0xFF in the high one
  logic [63:0] word_low;
  logic [63:0] word_high;

  fakeram7_128x64 u_ram_low (
      .clk    (gclk_low),
      .ce_in  (ce_low),
      .we_in  (we_in),
      .addr_in(addr_in[6:0]),
      .wd_in  (wd_in),
      .rd_out (word_low)
  );

  fakeram7_128x64 u_ram_high (
      .clk    (gclk_high),
      .ce_in  (ce_high),
      .we_in  (we_in),
      .addr_in(addr_in[6:0]),
      .wd_in  (wd_in),
      .rd_out (word_high)
  );

  // Pass the word of the bank accessed last
  // A stopped bank keeps the word of its own last access, so the bank named here
  // holds the word that a single 256-word macro would still show.
  logic high_selected;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      high_selected <= addr_in[7];
    end
  end

  assign rd_out = high_selected ? word_high : word_low;

endmodule
