package itd_pkg;

  // block sizes
  parameter int NUM_LANES = 4;
  parameter int NUM_BANKS = 8;
  parameter int BANK_BITS = $clog2(NUM_BANKS);
  parameter int NUM_SETS = 32;
  parameter int SET_BITS = 5;
  parameter int LANE_BITS = 2;

  // lookup fields
  parameter int ID_W = 24;
  parameter int TAG_W = 8;
  parameter int WORD_W = 32;
  parameter int RSP_W = 448;
  parameter int BEAT_W = 224;
  parameter int ROW_W = 256;
  parameter int FILL_W = 256;

  // tracking structures
  parameter int INFLIGHT = 8;
  parameter int SLOT_BITS = 3;
  parameter int MQ_ENTRIES = 16;
  parameter int MQ_ENTRY_BITS = 4;
  parameter int MQ_WAITERS = 64;
  parameter int MQ_WAITER_BITS = 6;

  // lookup kinds on the bank and result paths
  parameter logic [1:0] KIND_NEW = 2'd0;
  parameter logic [1:0] KIND_REISSUE = 2'd1;
  parameter logic [1:0] KIND_REPLAY = 2'd2;

  // bank of an ID: XOR of its BANK_BITS-wide groups
  function automatic logic [BANK_BITS-1:0] bank_of(input logic [ID_W-1:0] id);
    logic [BANK_BITS-1:0] folded;
    folded = '0;
    for (int group = 0; group < ID_W / BANK_BITS; group++) begin
      folded = folded ^ id[group*BANK_BITS +: BANK_BITS];
    end
    return folded;
  endfunction

  // set of an ID: the five bits above the bank bits
  function automatic logic [SET_BITS-1:0] set_of(input logic [ID_W-1:0] id);
    return id[BANK_BITS +: SET_BITS];
  endfunction

endpackage
