package kfb_pkg;

  // window sizing
  parameter int WINDOW_DEPTH = 64;
  parameter int ENTRY_BITS = 6;

  // west port credits and east stage credits
  parameter int CREDIT_POOL = 12;
  parameter int EAST_CREDITS = 5;

  // primitive flag positions in prim_data
  parameter int FLAG_STATE_CHANGE = 116;
  parameter int FLAG_FLUSH = 117;
  parameter int FLAG_SCISSOR = 118;

  // record kinds in rastN_data[127:126]
  parameter logic [1:0] KIND_PAIR = 2'd0;
  parameter logic [1:0] KIND_WINDOW = 2'd1;
  parameter logic [1:0] KIND_TOKEN = 2'd2;

  // bcast_flags bits
  parameter int BFLAG_INSERT = 0;
  parameter int BFLAG_CLOSE = 1;
  parameter int BFLAG_FLUSH = 2;

  // REVISION at 0x050: base-layer release, metal ECO level, RTL revision
  parameter logic [7:0] LAYER_RELEASE = 8'h14;
  parameter logic [7:0] ECO_LEVEL = 8'h00;
  parameter logic [7:0] RTL_REVISION = 8'h00;

endpackage
