// Metal-programmable revision field (doc/plan.rst, Spare cells and metal-only changes)
//
// Each bit has a tie-high and a tie-low cell of its own, placed side by side,
// and is wired to the one that REVISION selects; the other cell's output stays
// open. A change in the metal layers alone can then move any bit to the other
// cell and so set any revision. keep holds both cells through synthesis, and
// the floorplan stage makes them dont_touch, so that tie repair leaves them in
// place.

module revision_field #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  logic [7:0] tie_high;
  logic [7:0] tie_low;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    (* keep *) sg13g2_tiehi u_high (.L_HI(tie_high[bit_index]));
    (* keep *) sg13g2_tielo u_low (.L_LO(tie_low[bit_index]));
    assign revision[bit_index] = REVISION[bit_index] ? tie_high[bit_index] : tie_low[bit_index];
  end

endmodule
