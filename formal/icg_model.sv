// =============================================================================
// icg_model.sv : ASAP7 LVT clock gate for formal
// =============================================================================

// Transcribed from the statetable of ICGx1_ASAP7_75t_L in the LVT SEQ
// Liberty: IQ follows ENA | SE while CLK is low and holds while it is high,
// and GCLK is CLK & IQ.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic iq;

  always_latch begin
    if (!CLK) begin
      iq = ENA | SE;
    end
  end

  assign GCLK = CLK & iq;

endmodule
