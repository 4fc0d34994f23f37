// Exponent table

module exponent_table (
  input  logic [3:0]  index,
  output logic [15:0] value
);

  always_comb begin
    case (index)
      4'd0:    value = 16'd32768;
      4'd1:    value = 16'd31379;
      4'd2:    value = 16'd30048;
      4'd3:    value = 16'd28774;
      4'd4:    value = 16'd27554;
      4'd5:    value = 16'd26386;
      4'd6:    value = 16'd25268;
      4'd7:    value = 16'd24196;
      4'd8:    value = 16'd23170;
      4'd9:    value = 16'd22188;
      4'd10:   value = 16'd21247;
      4'd11:   value = 16'd20347;
      4'd12:   value = 16'd19484;
      4'd13:   value = 16'd18658;
      4'd14:   value = 16'd17867;
      default: value = 16'd17109;
    endcase
  end

endmodule
