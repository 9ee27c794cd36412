module bypass_pipe (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [127:0] bypass_in,
  output logic [127:0] bypass_out
);

  logic [127:0] west_stage;

  // both stages stay out of the scan chains and hold through shift, a reset included,
  // because the downlink framers keep reading bypass_out during test
  always_ff @(posedge clk) begin
    if (!scan_en) begin
      if (!reset_n) begin
        west_stage <= '0;
        bypass_out <= '0;
      end else begin
        west_stage <= bypass_in;
        bypass_out <= west_stage;
      end
    end
  end

endmodule
