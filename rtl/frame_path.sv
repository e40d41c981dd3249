module frame_path
  import dsf_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_segment,
  input  logic        clk_stage_read,
  input  logic        clk_fab,
  input  logic        test_mode,
  input  logic        core_stop,
  input  logic        core_reset,
  input  logic        fab_down,
  input  logic        fab_stop,
  input  logic        fab_reset,
  input  logic        core_down,
  input  logic        fab_quiet,
  // south pins
  input  logic        phy_pull_valid,
  input  logic [3:0]  phy_pull_port,
  input  logic        phy_frame_valid,
  input  logic [3:0]  phy_frame_port,
  input  logic [13:0] phy_frame_words,
  output logic        phy_data_valid,
  output logic [3:0]  phy_data_port,
  output logic [127:0] phy_data,
  // north pins, read requests and returns
  output logic        tm_read_req_valid,
  output logic [3:0]  tm_read_req_port,
  output logic [24:0] tm_read_req_addr,
  input  logic        tm_read_data_valid,
  input  logic [3:0]  tm_read_data_port,
  input  logic [255:0] tm_read_data,
  // held frames, from descriptor holding (slot index = {port, slot}, slot in bit 0)
  input  logic [31:0] slot_valid,
  input  logic [31:0] slot_ready,
  input  logic [15:0] slot_older,
  input  dsf_pkg::slot_info_t slot_info [32],
  output logic [31:0] slot_release_req,
  input  logic [31:0] slot_release_ack,
  // counters and status
  output logic        count_valid,
  output dsf_pkg::count_event_t count_event,
  output logic [15:0] underrun_set,
  output logic [15:0] frame_error_set,
  // region wakes
  output logic        wake_segment,
  output logic        wake_stage_read
);

  // capture and words left
  logic        capture_valid;
  logic [3:0]  capture_port;
  logic [3:0]  capture_entry_port;
  logic        frames_held;
  logic        start_valid;
  logic [3:0]  start_port;
  logic [13:0] start_words;
  logic [15:0] start_fits;
  logic [15:0] start_gap;
  logic [15:0] start_short;
  logic [15:0] start_shorter;
  logic [15:0] start_planned;
  logic [13:0] words_left [16];
  logic [13:0] fit_words [16];
  logic [13:0] gap_words [16];
  logic [10:0] quarter_words [16];
  logic [15:0] short_kind;
  logic [15:0] shorter_kind;
  logic [15:0] plan_ok;

  pull_control u_pull_control (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .core_stop       (core_stop),
    .phy_pull_valid  (phy_pull_valid),
    .phy_pull_port   (phy_pull_port),
    .phy_frame_valid (phy_frame_valid),
    .phy_frame_port  (phy_frame_port),
    .phy_frame_words (phy_frame_words),
    .fit_words       (fit_words),
    .gap_words       (gap_words),
    .quarter_words   (quarter_words),
    .short_kind      (short_kind),
    .shorter_kind    (shorter_kind),
    .plan_ok         (plan_ok),
    .capture_valid   (capture_valid),
    .capture_port    (capture_port),
    .capture_entry_port (capture_entry_port),
    .frames_held     (frames_held),
    .start_valid     (start_valid),
    .start_port      (start_port),
    .start_words     (start_words),
    .start_fits      (start_fits),
    .start_gap       (start_gap),
    .start_short     (start_short),
    .start_shorter   (start_shorter),
    .start_planned   (start_planned),
    .words_left      (words_left),
    .frame_error_set (frame_error_set)
  );

  // result queue
  logic [63:0] entry_valid;
  entry_info_t entry_info [64];
  logic [8:0]  ring_base [64];
  logic [1:0]  entry_tail [16];
  logic [63:0] entry_started;
  logic [1:0]  entry_next [16];
  logic [63:0] entry_release;
  logic [63:0] entry_staged;
  logic [63:0] entry_staged_late;
  logic [63:0] entry_fetched;

  // segmentation
  logic        select_valid;
  logic [3:0]  select_port;
  logic [1:0]  select_kind;
  logic [2:0]  select_end;
  logic        select_a_data;
  logic        select_a_tail;
  logic        select_a_done;
  logic        select_a_last;
  logic        select_a_drop;
  logic        select_b_data;
  logic        select_b_idle;
  logic        select_b_fit;
  logic        select_b_gap;
  logic        select_b_long;
  logic [1:0]  select_b_cut;
  logic        select_b_done;
  logic [2:0]  select_b_end;
  logic [13:0] select_b_length;
  logic [13:0] select_b_position;
  logic [13:0] select_words;
  logic        select_b_resume;
  send_info_t  select_a_info;
  logic [8:0]  select_a_base;
  send_info_t  select_b_info;
  logic [8:0]  select_b_base;
  logic [15:0] record_port_id;
  logic [1:0]  record_key_index;
  logic        fragment_open;
  logic        rest_waiting;
  logic        segment_wake;

  segmenter u_segmenter (
    .clk_core          (clk_core),
    .clk_segment       (clk_segment),
    .core_reset        (core_reset),
    .fab_down          (fab_down),
    .capture_valid     (capture_valid),
    .capture_port      (capture_port),
    .capture_entry_port (capture_entry_port),
    .start_valid       (start_valid),
    .start_port        (start_port),
    .start_words       (start_words),
    .start_fits        (start_fits),
    .start_gap         (start_gap),
    .start_short       (start_short),
    .start_shorter     (start_shorter),
    .start_planned     (start_planned),
    .words_left        (words_left),
    .fit_words         (fit_words),
    .gap_words         (gap_words),
    .quarter_words     (quarter_words),
    .short_kind        (short_kind),
    .shorter_kind      (shorter_kind),
    .plan_ok           (plan_ok),
    .slot_valid        (slot_valid),
    .entry_valid       (entry_valid),
    .entry_info        (entry_info),
    .ring_base         (ring_base),
    .entry_tail        (entry_tail),
    .entry_staged      (entry_staged),
    .entry_staged_late (entry_staged_late),
    .entry_fetched     (entry_fetched),
    .entry_started     (entry_started),
    .entry_next        (entry_next),
    .entry_release     (entry_release),
    .select_valid      (select_valid),
    .select_port       (select_port),
    .select_kind       (select_kind),
    .select_end        (select_end),
    .select_a_data     (select_a_data),
    .select_a_tail     (select_a_tail),
    .select_a_done     (select_a_done),
    .select_a_last     (select_a_last),
    .select_a_drop     (select_a_drop),
    .select_b_data     (select_b_data),
    .select_b_idle     (select_b_idle),
    .select_b_fit      (select_b_fit),
    .select_b_gap      (select_b_gap),
    .select_b_long     (select_b_long),
    .select_b_cut      (select_b_cut),
    .select_b_done     (select_b_done),
    .select_b_end      (select_b_end),
    .select_b_length   (select_b_length),
    .select_b_position (select_b_position),
    .select_words      (select_words),
    .select_b_resume   (select_b_resume),
    .select_a_info     (select_a_info),
    .select_a_base     (select_a_base),
    .select_b_info     (select_b_info),
    .select_b_base     (select_b_base),
    .record_port_id    (record_port_id),
    .record_key_index  (record_key_index),
    .fragment_open     (fragment_open),
    .rest_waiting      (rest_waiting),
    .frames_held       (frames_held),
    .wake              (segment_wake)
  );

  // fetch and staging
  logic [11:0] read_count [16];
  logic [3:0]  write_count [16];
  logic [11:0] written_lanes [16];
  logic        fetch_busy;
  logic        request_issued;
  logic [3:0]  request_issue_port;
  logic [1:0]  request_issue_lanes;
  logic        free_valid;
  logic [3:0]  free_port;
  logic [2:0]  free_lanes;
  logic [3:0]  read_enable;
  logic [6:0]  read_address [4];
  logic [63:0] read_data [4];

  fetch u_fetch (
    .clk_segment       (clk_segment),
    .clk_fab           (clk_fab),
    .core_reset        (core_reset),
    .core_stop         (core_stop),
    .fab_down          (fab_down),
    .fab_reset         (fab_reset),
    .fab_stop          (fab_stop),
    .core_down         (core_down),
    .fab_quiet         (fab_quiet),
    .slot_valid        (slot_valid),
    .slot_ready        (slot_ready),
    .slot_older        (slot_older),
    .slot_info         (slot_info),
    .slot_release_req  (slot_release_req),
    .slot_release_ack  (slot_release_ack),
    .entry_valid       (entry_valid),
    .entry_info        (entry_info),
    .ring_base         (ring_base),
    .entry_tail        (entry_tail),
    .entry_started     (entry_started),
    .entry_next        (entry_next),
    .entry_release     (entry_release),
    .entry_staged      (entry_staged),
    .entry_staged_late (entry_staged_late),
    .entry_fetched     (entry_fetched),
    .read_count        (read_count),
    .write_count       (write_count),
    .written_lanes     (written_lanes),
    .request_issued      (request_issued),
    .request_issue_port  (request_issue_port),
    .request_issue_lanes (request_issue_lanes),
    .tm_read_req_valid (tm_read_req_valid),
    .tm_read_req_port  (tm_read_req_port),
    .tm_read_req_addr  (tm_read_req_addr),
    .busy              (fetch_busy)
  );

  staging u_staging (
    .clk_fab            (clk_fab),
    .test_mode          (test_mode),
    .clk_segment        (clk_segment),
    .clk_stage_read     (clk_stage_read),
    .core_reset         (core_reset),
    .fab_down           (fab_down),
    .fab_reset          (fab_reset),
    .fab_stop           (fab_stop),
    .core_down          (core_down),
    .fab_quiet          (fab_quiet),
    .tm_read_data_valid (tm_read_data_valid),
    .tm_read_data_port  (tm_read_data_port),
    .tm_read_data       (tm_read_data),
    .request_issued      (request_issued),
    .request_issue_port  (request_issue_port),
    .request_issue_lanes (request_issue_lanes),
    .write_count        (write_count),
    .written_lanes      (written_lanes),
    .read_count         (read_count),
    .free_valid         (free_valid),
    .free_port          (free_port),
    .free_lanes         (free_lanes),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data)
  );

  // alignment and output
  logic [127:0] merged_word;
  logic [4:0]   merged_bytes;
  logic         merged_frame;
  logic         merged_split;
  logic         merged_idle;
  logic         merged_underrun;
  logic         merged_in_flight;

  output_aligner u_output_aligner (
    .clk_stage_read    (clk_stage_read),
    .core_reset        (core_reset),
    .fab_down          (fab_down),
    .select_valid      (select_valid),
    .select_port       (select_port),
    .select_kind       (select_kind),
    .select_end        (select_end),
    .select_a_data     (select_a_data),
    .select_a_tail     (select_a_tail),
    .select_a_done     (select_a_done),
    .select_a_last     (select_a_last),
    .select_a_drop     (select_a_drop),
    .select_b_data     (select_b_data),
    .select_b_idle     (select_b_idle),
    .select_b_fit      (select_b_fit),
    .select_b_gap      (select_b_gap),
    .select_b_long     (select_b_long),
    .select_b_cut      (select_b_cut),
    .select_b_done     (select_b_done),
    .select_b_end      (select_b_end),
    .select_b_length   (select_b_length),
    .select_b_position (select_b_position),
    .select_words      (select_words),
    .select_b_resume   (select_b_resume),
    .select_a_info     (select_a_info),
    .select_a_base     (select_a_base),
    .select_b_info     (select_b_info),
    .select_b_base     (select_b_base),
    .record_port_id    (record_port_id),
    .record_key_index  (record_key_index),
    .written_lanes     (written_lanes),
    .read_count        (read_count),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .free_valid        (free_valid),
    .free_port         (free_port),
    .free_lanes        (free_lanes),
    .merged_word       (merged_word),
    .merged_bytes      (merged_bytes),
    .merged_frame      (merged_frame),
    .merged_split      (merged_split),
    .merged_idle       (merged_idle),
    .merged_underrun   (merged_underrun)
  );

  output_stage u_output_stage (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .core_stop        (core_stop),
    .select_valid     (select_valid),
    .select_port      (select_port),
    .select_kind      (select_kind),
    .merged_word      (merged_word),
    .merged_bytes     (merged_bytes),
    .merged_frame     (merged_frame),
    .merged_split     (merged_split),
    .merged_idle      (merged_idle),
    .merged_underrun  (merged_underrun),
    .phy_data_valid   (phy_data_valid),
    .phy_data_port    (phy_data_port),
    .phy_data         (phy_data),
    .count_valid      (count_valid),
    .count_event      (count_event),
    .underrun_set     (underrun_set),
    .merged_in_flight (merged_in_flight)
  );

  // region wakes
  logic lanes_staged;

  always_comb begin
    lanes_staged = 1'b0;
    for (int port = 0; port < 16; port++) begin
      lanes_staged = lanes_staged || written_lanes[port] != read_count[port];
    end
  end

  assign wake_segment = segment_wake || fetch_busy;
  assign wake_stage_read = lanes_staged || fragment_open || rest_waiting || merged_in_flight || fab_down;

endmodule
