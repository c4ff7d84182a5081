// One link lane: input delay and 1:4 deserializer
module dbf_lane_capture (
  input  logic       pad,
  input  logic       eclk,
  input  logic       sclk,
  input  logic       rst,
  input  logic       delay_load_n,
  input  logic       delay_move,
  input  logic       delay_direction,
  output logic [3:0] nibble
);

  logic delayed;
  logic [3:0] captured;

  DELAYF #(
    .DEL_MODE("USER_DEFINED"),
    .DEL_VALUE(0)
  ) delay (
    .A(pad),
    .LOADN(delay_load_n),
    .MOVE(delay_move),
    .DIRECTION(delay_direction),
    .Z(delayed),
    // verilator lint_off PINCONNECTEMPTY
    .CFLAG()
    // verilator lint_on PINCONNECTEMPTY
  );

  // Word alignment is done by slipping the shared CLKDIVF, so ALIGNWD stays low here
  IDDRX2F deserializer (
    .D(delayed),
    .SCLK(sclk),
    .ECLK(eclk),
    .RST(rst),
    .ALIGNWD(1'b0),
    .Q0(captured[0]),
    .Q1(captured[1]),
    .Q2(captured[2]),
    .Q3(captured[3])
  );

  // Q0 is the oldest bit, and the link sends MSB first
  assign nibble = {captured[0], captured[1], captured[2], captured[3]};

endmodule
