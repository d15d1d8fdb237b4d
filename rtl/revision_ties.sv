// The REVISION register's value, one tie cell for each bit. Every bit has a
// pair of cells side by side, one tied high and one tied low, and its output
// is wired to the cell that VALUE names. The other cell of the pair is kept
// with its output open, so that a later release changes a bit by metal
// alone: the bit's wire is moved from one cell's output pin to the other's.
// Synthesis and layout keep both cells of every pair (dont_touch).
module revision_ties #(
  parameter logic [15:0] VALUE = 16'h0000
) (
  output logic [15:0] value
);

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
    (* keep *) logic tied_high;
    (* keep *) logic tied_low;

    sg13g2_tiehi u_high (
      .L_HI(tied_high)
    );

    sg13g2_tielo u_low (
      .L_LO(tied_low)
    );

    assign value[bit_index] = VALUE[bit_index] ? tied_high : tied_low;
  end

endmodule
