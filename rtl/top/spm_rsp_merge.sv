// One merge of the response AND-OR bus, kept as a module so that the merges stay along the spine.
(* keep_hierarchy *)
module spm_rsp_merge
  import spm_pkg::*;
(
  input  logic [RSP_BITS-1:0] a,
  input  logic [RSP_BITS-1:0] b,
  output logic [RSP_BITS-1:0] y
);

  assign y = a | b;

endmodule
