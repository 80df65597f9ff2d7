module itd_xbar_ret
  import itd_pkg::*;
(
  // beat sources
  input  logic [NUM_BANKS-1:0][BEAT_W-1:0]    beat_data,
  input  logic [NUM_BANKS-1:0][TAG_W-1:0]     beat_tag,
  input  logic [NUM_BANKS-1:0][NUM_LANES-1:0] beat0_select,
  input  logic [NUM_BANKS-1:0][NUM_LANES-1:0] beat1_select,

  // lane beat buses
  output logic [NUM_LANES-1:0]                lane_beat0_valid,
  output logic [NUM_LANES-1:0][BEAT_W-1:0]    lane_beat0_data,
  output logic [NUM_LANES-1:0]                lane_beat1_valid,
  output logic [NUM_LANES-1:0][BEAT_W-1:0]    lane_beat1_data,
  output logic [NUM_LANES-1:0][TAG_W-1:0]     lane_beat1_tag
);

  // and-or of one-hot selects
  always_comb begin
    lane_beat0_valid = '0;
    lane_beat0_data = '0;
    lane_beat1_valid = '0;
    lane_beat1_data = '0;
    lane_beat1_tag = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      logic [NUM_LANES-1:0] select0;
      logic [NUM_LANES-1:0] select1;
      select0 = beat0_select[bank];
      select1 = beat1_select[bank];
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_beat0_valid[lane] = lane_beat0_valid[lane] | select0[lane];
        lane_beat0_data[lane] = lane_beat0_data[lane] | ({BEAT_W{select0[lane]}} & beat_data[bank]);
        lane_beat1_valid[lane] = lane_beat1_valid[lane] | select1[lane];
        lane_beat1_data[lane] = lane_beat1_data[lane] | ({BEAT_W{select1[lane]}} & beat_data[bank]);
        lane_beat1_tag[lane] = lane_beat1_tag[lane] | ({TAG_W{select1[lane]}} & beat_tag[bank]);
      end
    end
  end

endmodule
