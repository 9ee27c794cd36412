module read_data_override (
  input  logic reset_n,
  input  logic axi_reset_n,
  input  logic [2:0] state,
  input  logic [3:0] countdown,
  input  logic [1:0] response_code,
  input  logic write,
  input  logic [11:0] address,
  input  logic [7:0] output_enable,
  input  logic [15:0] read_data_base,
  output logic [15:0] read_data_next
);

  // a register read in the cycle that csr loads its read data
  logic load;

  assign load = reset_n & axi_reset_n & (state == 3'd1) & (countdown == 4'd0) & (response_code == 2'b00) & !write;

  always_comb begin
    read_data_next = read_data_base;
    if (load && address[11:2] == 10'h004) begin
      read_data_next = {8'd0, output_enable};
    end else if (load && address[11:2] == 10'h000) begin
      read_data_next[1:0] = 2'b10;
    end
  end

endmodule
