// Behavioural stand-ins for the ECP5 I/O cells and the clock buffer
module IDDRX1F #(parameter string GSR = "ENABLED") (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
  logic rise, fall;

  always_ff @(posedge SCLK) rise <= D;
  always_ff @(negedge SCLK) fall <= D;

  // Both halves of a cycle appear together on the next rising edge
  always_ff @(posedge SCLK)
    if (RST) {Q1, Q0} <= 2'b00;
    else     {Q1, Q0} <= {fall, rise};
endmodule

module ODDRX1F #(parameter string GSR = "ENABLED") (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
  logic first, second, second_late;

  always_ff @(posedge SCLK) begin
    first  <= RST ? 1'b0 : D0;
    second <= RST ? 1'b0 : D1;
  end

  always_ff @(negedge SCLK) second_late <= second;

  assign Q = SCLK ? first : second_late;
endmodule

module DELAYG #(parameter string DEL_MODE = "USER_DEFINED", parameter int DEL_VALUE = 0) (
  input  logic A,
  output logic Z
);
  assign Z = A;
endmodule

module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);
  assign CLKO = CLKI && CE;
endmodule
