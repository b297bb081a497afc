// Open and access cycles of one RAM clock gate, printed when the run ends.
module bfe_gate_activity (
  input logic clk,
  input logic scan_en,
  input logic clock_enable,
  input logic enable
);

  longint unsigned cycles;
  longint unsigned open;
  longint unsigned access;

  initial begin
    cycles = 0;
    open = 0;
    access = 0;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (clock_enable === 1'b1 && scan_en !== 1'b1)
      open <= open + 1;
    if (enable === 1'b1)
      access <= access + 1;
  end

  final
    $display("GATE %m cycles %0d open %0d access %0d", cycles, open, access);

endmodule

bind bfe_neighbor_ram bfe_gate_activity u_gate_activity (.clk, .scan_en, .clock_enable, .enable);
bind bfe_mask_ram bfe_gate_activity u_gate_activity (.clk, .scan_en, .clock_enable, .enable);
bind bfe_label_ram bfe_gate_activity u_gate_activity (.clk, .scan_en, .clock_enable, .enable);
