// ----------------------------------------------------------------------------
// revision_id.sv  Metal-programmable revision number
// ----------------------------------------------------------------------------

module revision_id #(
  parameter logic [7:0] REVISION = 8'h20
) (
  output logic [7:0] revision
);

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high;
    logic low;

    // Both ties of a bit are kept and placed side by side, so that a change
    // of Metal1 or Metal2 alone moves the bit to the other one.
    (* keep *)
    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* keep *)
    sg13g2_tielo u_low (
      .L_LO (low)
    );

    if (REVISION[bit_index]) begin : g_high
      assign revision[bit_index] = high;
    end else begin : g_low
      assign revision[bit_index] = low;
    end
  end

endmodule
