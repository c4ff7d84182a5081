// Flip-flop that samples a signal from another clock domain
module dbf_sample_flop #(
  parameter bit FALLING = 1'b0
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // A testbench may replace this module with a model that resolves at random inside the
  // setup-and-hold window, so keep every asynchronous sample of the marker toggle in here.
  (* async_reg = "true" *) logic sample;

  if (FALLING) begin : falling
    always_ff @(negedge clk) sample <= d;
  end else begin : rising
    always_ff @(posedge clk) sample <= d;
  end

  assign q = sample;

endmodule
