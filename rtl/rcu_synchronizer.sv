// Two-stage synchronizer
module rcu_synchronizer (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage_first;

  // pass the input through two registers
  always_ff @(posedge clk) begin
    stage_first <= data_in;
    data_out <= stage_first;
  end

endmodule
