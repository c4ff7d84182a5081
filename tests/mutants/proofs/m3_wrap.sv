// Boundary wrappers for the equivalence proof of planted fault 3: the widened port is cut back to five bits
module gate_wrap (
  input logic clk, rst, enable, resume_early, sync_slot,
  input logic [31:0] link_word,
  output logic [5:0] beam_write, output logic [35:0] beam_data, output logic [5:0] beam_commit, output logic [5:0] beam_discard,
  input logic [5:0] beam_full,
  output logic msg_write, output logic [71:0] msg_data, output logic msg_commit, output logic msg_discard,
  input logic msg_full,
  output logic mark, output logic [2:0] mark_index, output logic [4:0] mark_frame_lsb,
  output logic bad, output logic locked, output logic retrain, output logic [4:0] events,
  output logic spare_bit
);
  logic [5:0] wide;
  dbf_deframer_mut u (.mark_frame_lsb(wide), .*);
  assign mark_frame_lsb = wide[4:0];
  assign spare_bit = wide[5];
endmodule
module gold_wrap (
  input logic clk, rst, enable, resume_early, sync_slot,
  input logic [31:0] link_word,
  output logic [5:0] beam_write, output logic [35:0] beam_data, output logic [5:0] beam_commit, output logic [5:0] beam_discard,
  input logic [5:0] beam_full,
  output logic msg_write, output logic [71:0] msg_data, output logic msg_commit, output logic msg_discard,
  input logic msg_full,
  output logic mark, output logic [2:0] mark_index, output logic [4:0] mark_frame_lsb,
  output logic bad, output logic locked, output logic retrain, output logic [4:0] events,
  output logic spare_bit
);
  dbf_deframer u (.*);
  assign spare_bit = 1'b0;
endmodule
