// Tiller-ITE top level: west units, four lanes, east units and egress.
module tiller_top
  import tiller_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cclk,
  input  logic         crst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [4:0]   s_axis_tid,
  input  logic [2:0]   s_axis_tuser,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic cache_rst_n;
  logic [LANES-1:0] lane_rst_n;

  tiller_reset_sync u_core_reset_sync (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .sync_rst_n(core_rst_n)
  );

  tiller_reset_sync u_cache_reset_sync (
    .clk       (cclk),
    .raw_rst_n (crst_n),
    .sync_rst_n(cache_rst_n)
  );

  // One register a lane, placed near the lane's west edge.
  always_ff @(posedge clk) begin
    lane_rst_n <= {LANES{core_rst_n}};
  end

  // INGRESS TO DISPATCHER
  logic         beat_valid;
  logic         beat_ready;
  logic         beat_header;
  logic         beat_block;
  logic         beat_fetch;
  logic         beat_left;
  logic         beat_hold;
  logic         beat_command;
  logic         beat_root;
  logic [4:0]   beat_slot;
  logic [1:0]   beat_kind;
  logic [11:0]  beat_index;
  logic [3:0]   beat_depth;
  logic [SLOTS-1:0] beat_slot_select;
  logic [LANES-1:0] beat_lane_select;
  logic         beat_entry;
  logic         beat_half;
  logic [2:0]   beat_sibling;
  logic         beat_last;
  logic [255:0] beat_data;
  logic [1:0]   buffer_count;
  logic         beat_drop;

  // DISPATCHER AND ORDERING CONTROLLER
  logic                       admit_valid;
  logic                       admit_ready;
  logic [4:0]                 admit_slot;
  logic [1:0]                 admit_kind;
  logic [11:0]                admit_index;
  logic                       command_valid;
  logic                       command_ready;
  logic [1:0]                 command_kind;
  logic [3:0]                 command_depth;
  logic                       inputs_done_valid;
  logic [4:0]                 inputs_done_slot;
  logic [4*TABLE_ENTRIES-1:0] sibling_ready;
  logic                       request_valid;
  logic                       request_ready;
  logic [4:0]                 request_slot;
  logic [2:0]                 request_kind;
  logic [1:0]                 request_left;
  logic [1:0]                 request_right;
  logic [1:0]                 request_entry;
  logic                       request_echo;
  logic [2:0]                 request_tag;
  logic                       request_epoch;
  logic [3:0]                 request_level;
  logic [11:0]                request_index;
  logic [255:0]               request_data;
  logic                       release_valid;
  logic [4:0]                 release_slot;
  logic                       init_busy;
  logic [3:0]                 depth;

  // JOB BUSES AND RESULTS
  logic [LANES-1:0]           job_valid;
  logic [LANES-1:0][2:0]      job_kind;
  logic [LANES-1:0][2:0]      job_engine;
  logic [LANES-1:0][1:0]      job_entry;
  logic [LANES-1:0]           job_beat;
  logic [LANES-1:0][1:0]      job_left;
  logic [LANES-1:0][1:0]      job_right;
  logic [LANES-1:0]           job_first;
  logic [LANES-1:0]           job_pad;
  logic [LANES-1:0]           job_echo;
  logic [LANES-1:0][2:0]      job_tag;
  logic [LANES-1:0]           job_epoch;
  logic [LANES-1:0][3:0]      job_level;
  logic [LANES-1:0][11:0]     job_index;
  logic [LANES-1:0][255:0]    job_data;
  logic [LANES-1:0]           res_valid;
  logic [LANES-1:0][2:0]      res_engine;
  logic [LANES-1:0][3:0]      res_tag;
  logic [LANES-1:0][255:0]    res_digest;

  // EGRESS
  logic        write_valid;
  logic [63:0] write_data;
  logic        write_last;
  logic [6:0]  room;

  // SCAN THROUGH THE LANES
  logic [LANES:0][7:0] lane_scan;

  assign lane_scan[0] = scan_in;
  assign scan_out = lane_scan[LANES];

  // WEST
  tiller_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tid   (s_axis_tid),
    .s_axis_tuser (s_axis_tuser),
    .init_busy    (init_busy),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_header  (beat_header),
    .beat_block   (beat_block),
    .beat_fetch   (beat_fetch),
    .beat_left    (beat_left),
    .beat_hold    (beat_hold),
    .beat_command (beat_command),
    .beat_root    (beat_root),
    .beat_slot    (beat_slot),
    .beat_kind    (beat_kind),
    .beat_index   (beat_index),
    .beat_depth   (beat_depth),
    .beat_slot_select(beat_slot_select),
    .beat_lane_select(beat_lane_select),
    .beat_entry   (beat_entry),
    .beat_half    (beat_half),
    .beat_sibling (beat_sibling),
    .beat_last    (beat_last),
    .beat_data    (beat_data),
    .buffer_count (buffer_count),
    .beat_drop    (beat_drop)
  );

  tiller_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_header      (beat_header),
    .beat_block       (beat_block),
    .beat_fetch       (beat_fetch),
    .beat_left        (beat_left),
    .beat_hold        (beat_hold),
    .beat_command     (beat_command),
    .beat_root        (beat_root),
    .beat_slot        (beat_slot),
    .beat_kind        (beat_kind),
    .beat_index       (beat_index),
    .beat_depth       (beat_depth),
    .beat_slot_select (beat_slot_select),
    .beat_lane_select (beat_lane_select),
    .beat_entry       (beat_entry),
    .beat_half        (beat_half),
    .beat_sibling     (beat_sibling),
    .beat_last        (beat_last),
    .beat_data        (beat_data),
    .buffer_count     (buffer_count),
    .beat_drop        (beat_drop),
    .admit_valid      (admit_valid),
    .admit_ready      (admit_ready),
    .admit_slot       (admit_slot),
    .admit_kind       (admit_kind),
    .admit_index      (admit_index),
    .command_valid    (command_valid),
    .command_ready    (command_ready),
    .command_kind     (command_kind),
    .command_depth    (command_depth),
    .inputs_done_valid(inputs_done_valid),
    .inputs_done_slot (inputs_done_slot),
    .sibling_ready    (sibling_ready),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request_slot     (request_slot),
    .request_kind     (request_kind),
    .request_left     (request_left),
    .request_right    (request_right),
    .request_entry    (request_entry),
    .request_echo     (request_echo),
    .request_tag      (request_tag),
    .request_epoch    (request_epoch),
    .request_level    (request_level),
    .request_index    (request_index),
    .request_data     (request_data),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .job_valid        (job_valid),
    .job_kind         (job_kind),
    .job_engine       (job_engine),
    .job_entry        (job_entry),
    .job_beat         (job_beat),
    .job_left         (job_left),
    .job_right        (job_right),
    .job_first        (job_first),
    .job_pad          (job_pad),
    .job_echo         (job_echo),
    .job_tag          (job_tag),
    .job_epoch        (job_epoch),
    .job_level        (job_level),
    .job_index        (job_index),
    .job_data         (job_data)
  );

  // LANES
  tiller_lane u_lane0 (
    .clk       (clk),
    .rst_n     (lane_rst_n[0]),
    .job_valid (job_valid[0]),
    .job_kind  (job_kind[0]),
    .job_engine(job_engine[0]),
    .job_entry (job_entry[0]),
    .job_beat  (job_beat[0]),
    .job_left  (job_left[0]),
    .job_right (job_right[0]),
    .job_first (job_first[0]),
    .job_pad   (job_pad[0]),
    .job_echo  (job_echo[0]),
    .job_tag   (job_tag[0]),
    .job_epoch (job_epoch[0]),
    .job_level (job_level[0]),
    .job_index (job_index[0]),
    .job_data  (job_data[0]),
    .res_valid (res_valid[0]),
    .res_engine(res_engine[0]),
    .res_tag   (res_tag[0]),
    .res_digest(res_digest[0]),
    .scan_en   (scan_en),
    .scan_in   (lane_scan[0]),
    .scan_out  (lane_scan[1])
  );

  tiller_lane u_lane1 (
    .clk       (clk),
    .rst_n     (lane_rst_n[1]),
    .job_valid (job_valid[1]),
    .job_kind  (job_kind[1]),
    .job_engine(job_engine[1]),
    .job_entry (job_entry[1]),
    .job_beat  (job_beat[1]),
    .job_left  (job_left[1]),
    .job_right (job_right[1]),
    .job_first (job_first[1]),
    .job_pad   (job_pad[1]),
    .job_echo  (job_echo[1]),
    .job_tag   (job_tag[1]),
    .job_epoch (job_epoch[1]),
    .job_level (job_level[1]),
    .job_index (job_index[1]),
    .job_data  (job_data[1]),
    .res_valid (res_valid[1]),
    .res_engine(res_engine[1]),
    .res_tag   (res_tag[1]),
    .res_digest(res_digest[1]),
    .scan_en   (scan_en),
    .scan_in   (lane_scan[1]),
    .scan_out  (lane_scan[2])
  );

  tiller_lane u_lane2 (
    .clk       (clk),
    .rst_n     (lane_rst_n[2]),
    .job_valid (job_valid[2]),
    .job_kind  (job_kind[2]),
    .job_engine(job_engine[2]),
    .job_entry (job_entry[2]),
    .job_beat  (job_beat[2]),
    .job_left  (job_left[2]),
    .job_right (job_right[2]),
    .job_first (job_first[2]),
    .job_pad   (job_pad[2]),
    .job_echo  (job_echo[2]),
    .job_tag   (job_tag[2]),
    .job_epoch (job_epoch[2]),
    .job_level (job_level[2]),
    .job_index (job_index[2]),
    .job_data  (job_data[2]),
    .res_valid (res_valid[2]),
    .res_engine(res_engine[2]),
    .res_tag   (res_tag[2]),
    .res_digest(res_digest[2]),
    .scan_en   (scan_en),
    .scan_in   (lane_scan[2]),
    .scan_out  (lane_scan[3])
  );

  tiller_lane u_lane3 (
    .clk       (clk),
    .rst_n     (lane_rst_n[3]),
    .job_valid (job_valid[3]),
    .job_kind  (job_kind[3]),
    .job_engine(job_engine[3]),
    .job_entry (job_entry[3]),
    .job_beat  (job_beat[3]),
    .job_left  (job_left[3]),
    .job_right (job_right[3]),
    .job_first (job_first[3]),
    .job_pad   (job_pad[3]),
    .job_echo  (job_echo[3]),
    .job_tag   (job_tag[3]),
    .job_epoch (job_epoch[3]),
    .job_level (job_level[3]),
    .job_index (job_index[3]),
    .job_data  (job_data[3]),
    .res_valid (res_valid[3]),
    .res_engine(res_engine[3]),
    .res_tag   (res_tag[3]),
    .res_digest(res_digest[3]),
    .scan_en   (scan_en),
    .scan_in   (lane_scan[3]),
    .scan_out  (lane_scan[4])
  );

  // EAST
  tiller_order u_order (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .admit_valid      (admit_valid),
    .admit_ready      (admit_ready),
    .admit_slot       (admit_slot),
    .admit_kind       (admit_kind),
    .admit_index      (admit_index),
    .command_valid    (command_valid),
    .command_ready    (command_ready),
    .command_kind     (command_kind),
    .command_depth    (command_depth),
    .inputs_done_valid(inputs_done_valid),
    .inputs_done_slot (inputs_done_slot),
    .sibling_ready    (sibling_ready),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request_slot     (request_slot),
    .request_kind     (request_kind),
    .request_left     (request_left),
    .request_right    (request_right),
    .request_entry    (request_entry),
    .request_echo     (request_echo),
    .request_tag      (request_tag),
    .request_epoch    (request_epoch),
    .request_level    (request_level),
    .request_index    (request_index),
    .request_data     (request_data),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .init_busy        (init_busy),
    .depth            (depth),
    .res_valid        (res_valid),
    .res_engine       (res_engine),
    .res_tag          (res_tag),
    .res_digest       (res_digest),
    .write_valid      (write_valid),
    .write_data       (write_data),
    .write_last       (write_last),
    .room             (room)
  );

  tiller_egress u_egress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cclk         (cclk),
    .crst_n       (cache_rst_n),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .write_last   (write_last),
    .room         (room),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser)
  );

endmodule
