module segmenter
  import dsf_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_segment,
  input  logic        core_reset,
  input  logic        fab_down,

  // capture stage
  input  logic        capture_valid,
  input  logic [3:0]  capture_port,
  // a copy of the pulled port for the result queue reads, which keeps their load off the plan
  input  logic [3:0]  capture_entry_port,
  input  logic        start_valid,
  input  logic [3:0]  start_port,
  input  logic [13:0] start_words,
  input  logic [15:0] start_fits,
  input  logic [15:0] start_gap,
  input  logic [15:0] start_planned,
  input  logic [15:0] start_short,
  input  logic [15:0] start_shorter,
  input  logic [13:0] words_left [16],
  output logic [13:0] fit_words [16],
  output logic [13:0] gap_words [16],
  output logic [10:0] quarter_words [16],
  output logic [15:0] short_kind,
  output logic [15:0] shorter_kind,
  output logic [15:0] plan_ok,

  // held frames and the result queue
  input  logic [31:0]  slot_valid,
  input  logic [63:0]  entry_valid,
  input  entry_info_t  entry_info [64],
  input  logic [8:0]   ring_base [64],
  input  logic [1:0]   entry_tail [16],
  input  logic [63:0]  entry_staged,
  input  logic [63:0]  entry_staged_late,
  input  logic [63:0]  entry_fetched,
  output logic [63:0]  entry_started,
  output logic [1:0]   entry_next [16],
  output logic [63:0]  entry_release,

  // select stage, ungated part
  output logic        select_valid,
  output logic [3:0]  select_port,
  output logic [1:0]  select_kind,

  // select stage, merged words
  output logic [2:0]  select_end,
  output logic        select_a_data,
  output logic        select_a_tail,
  output logic        select_a_done,
  output logic        select_a_last,
  output logic        select_a_drop,
  output logic        select_b_data,
  output logic        select_b_idle,
  output logic        select_b_fit,
  output logic        select_b_gap,
  output logic        select_b_long,
  output logic [1:0]  select_b_cut,
  output logic        select_b_done,
  output logic [2:0]  select_b_end,
  output logic [13:0] select_b_length,
  output logic [13:0] select_b_position,
  output logic [13:0] select_words,
  output logic        select_b_resume,
  output send_info_t  select_a_info,
  output logic [8:0]  select_a_base,
  output send_info_t  select_b_info,
  output logic [8:0]  select_b_base,
  output logic [15:0] record_port_id,
  output logic [1:0]  record_key_index,

  output logic        fragment_open,
  output logic        rest_waiting,
  output logic        frames_held,
  output logic        wake
);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_IDLE_TAIL = 2'd1;
  localparam logic [1:0] MODE_DATA = 2'd2;

  localparam logic [1:0] KIND_MERGED = 2'd0;
  localparam logic [1:0] KIND_IDLE = 2'd1;
  localparam logic [1:0] KIND_IDLE_TAIL = 2'd2;

  typedef struct packed {
    logic [1:0]  mode;
    logic [13:0] left;
    logic        to_end;
    logic        idle_end;
    logic        idle_long;
    logic        header_tail;
    logic        ready;
    logic        ready_late;
    logic [15:0] need_less;
    logic [2:0]  need_low;
    logic        need_small;
    logic [1:0]  length_low;
    logic [16:0] margin;
    logic        first;
    logic        first_fits;
    logic        first_gap;
    logic        first_planned;
    logic        first_short;
    logic        first_shorter;
    logic [13:0] words;
  } port_view_t;

  typedef struct packed {
    logic        error;
    logic [2:0]  a_end;
    logic        a_data;
    logic        a_tail;
    logic        a_done;
    logic        a_idle_tail;
    logic        b_data;
    logic        b_idle;
    logic        b_fit;
    logic        b_gap;
    logic        b_long;
    logic [1:0]  b_cut;
    logic        b_done;
    logic [2:0]  b_end;
    logic [1:0]  next_mode;
    logic [13:0] next_left;
    logic        next_to_end;
    logic        next_idle_end;
    logic        next_idle_long;
    logic        next_header_tail;
  } word_plan_t;

  function automatic send_info_t send_fields(input entry_info_t info);
    send_info_t fields;
    fields.length = info.length;
    fields.port_id = info.port_id;
    fields.key_index = info.key_index;
    fields.rewrite = info.rewrite;
    fields.new_pcp = info.new_pcp;
    fields.new_vid = info.new_vid;
    fields.fcs_term = info.fcs_term;
    return fields;
  endfunction

  // one word of one port: what ends, what starts, and the port's state after it
  function automatic word_plan_t plan_word(input port_view_t view);
    word_plan_t  plan;
    logic        room;
    logic        space;
    logic        space_is_four;
    logic        fits;
    logic        gap;
    logic        margin_negative;
    logic        margin_large;
    logic        margin_near;
    logic [3:0]  margin_small;
    logic [3:0]  short_by;
    logic        short_one;
    logic        short_three;
    logic        pad_three;
    logic        no_count;
    logic [13:0] left_new;
    logic        tiny;

    plan = '0;
    plan.next_mode = view.mode;
    plan.next_left = view.left;
    plan.next_to_end = view.to_end;
    plan.next_idle_end = view.idle_end;
    plan.next_idle_long = view.idle_long;
    plan.next_header_tail = view.header_tail;

    // end of the frame in progress
    plan.a_end = 3'd0;
    case (view.mode)
      MODE_DATA: begin
        plan.a_data = 1'b1;
        plan.a_tail = view.header_tail;
        if (view.to_end) begin
          plan.a_done = view.words == 14'd1;
          if (plan.a_done && view.idle_end) begin
            plan.a_end = view.idle_long ? 3'd1 : 3'd2;
          end else begin
            plan.a_end = 3'd4;
          end
        end else begin
          plan.a_done = view.left <= 14'd4;
          plan.a_end = plan.a_done ? view.left[2:0] : 3'd4;
        end
      end
      MODE_IDLE_TAIL: begin
        plan.a_idle_tail = 1'b1;
        plan.a_end = 3'd4;
      end
      default: begin
        plan.a_end = 3'd0;
      end
    endcase

    // fragment fit at the new start
    room = plan.a_end != 3'd4;
    // a start in the last word needs an end at dword 0 or 1. A split fragment ends there at dword 2 or
    // the word end, so the test reads the state registers alone and keeps the word count off this path.
    space = view.words >= 14'd2 || view.mode != MODE_DATA || (!view.to_end && view.left[2:1] == 2'b00);
    space_is_four = view.words == 14'd1 && plan.a_end == 3'd0;
    margin_negative = view.margin[16];
    margin_large = !margin_negative && view.margin[15:3] != '0;
    margin_small = {1'b0, view.margin[2:0]};
    if (view.first) begin
      fits = view.first_fits;
      gap = view.first_gap;
    end else begin
      fits = !margin_negative && (margin_large
             || (margin_small >= {1'b0, plan.a_end} && margin_small != {1'b0, plan.a_end} + 4'd1));
      gap = !margin_negative && !margin_large && margin_small == {1'b0, plan.a_end} + 4'd1;
    end

    // a split may not leave a rest of 1 to 4 or 9 bytes, which one-word downstream frames could never take
    margin_near = !margin_large && (!margin_negative || view.margin[15:2] == '1);
    short_by = view.margin[3:0] - {1'b0, plan.a_end};
    pad_three = view.length_low == 2'd1;
    if (view.first) begin
      short_one = view.first_short;
      short_three = view.first_shorter;
    end else begin
      short_one = margin_near && short_by == 4'hF;
      short_three = margin_near && short_by == 4'hD && pad_three;
    end
    no_count = (gap && space_is_four) || (gap && pad_three && view.words == 14'd2 && plan.a_end == 3'd3)
            || (short_one && pad_three && view.words == 14'd1);

    plan.b_data = room && (plan.a_end[1] ? view.ready_late : view.ready) && (!view.first || view.first_planned) && space
               && (fits || !no_count);
    plan.b_idle = room && !plan.b_data;
    plan.b_fit = fits;
    plan.b_gap = !fits && (gap || (short_one && pad_three));
    plan.b_long = !fits && gap && pad_three;
    if (gap || short_one) begin
      if (pad_three) begin
        plan.b_cut = gap ? 2'd0 : 2'd1;
      end else begin
        plan.b_cut = 2'd1 - view.length_low;
      end
    end else begin
      plan.b_cut = {1'b0, short_three};
    end

    left_new = 14'(view.need_less + {13'd0, plan.a_end});
    tiny = view.need_small && ({1'b0, view.need_low} + {1'b0, plan.a_end} <= 4'd4);
    if (fits) begin
      plan.b_done = tiny;
      plan.b_end = view.need_low + plan.a_end;
    end else begin
      plan.b_done = view.words == 14'd1;
      plan.b_end = 3'd4;
    end

    // port state after the word
    if (view.words == '0) begin
      plan = '0;
      plan.error = 1'b1;
      plan.next_mode = view.mode;
      plan.next_left = view.left;
      plan.next_to_end = view.to_end;
      plan.next_idle_end = view.idle_end;
      plan.next_idle_long = view.idle_long;
      plan.next_header_tail = view.header_tail;
    end else if (plan.b_data) begin
      if (plan.b_done) begin
        plan.next_mode = MODE_IDLE;
      end else begin
        plan.next_mode = MODE_DATA;
        plan.next_left = left_new;
        plan.next_to_end = !fits;
        plan.next_idle_end = plan.b_gap;
        plan.next_idle_long = plan.b_long;
        plan.next_header_tail = plan.a_end == 3'd3;
      end
    end else if (plan.b_idle) begin
      plan.next_mode = plan.a_end == 3'd3 ? MODE_IDLE_TAIL : MODE_IDLE;
    end else if (plan.a_data && !plan.a_done) begin
      plan.next_left = view.left - 14'd4;
      plan.next_header_tail = 1'b0;
    end else begin
      plan.next_mode = MODE_IDLE;
    end
    return plan;
  endfunction

  // port state
  logic [1:0]  mode [16];
  logic [13:0] left [16];
  logic [15:0] to_end;
  logic [15:0] idle_end;
  logic [15:0] idle_long;
  logic [15:0] header_tail;
  logic [1:0]  current_slot [16];
  logic [15:0] current_last;

  // fields of the frame in progress and of the waiting frame, copied from the queue for the select stage
  send_info_t  current_info [16];
  logic [8:0]  current_base [16];
  send_info_t  pending_info [16];
  logic [8:0]  pending_base [16];
  logic [5:0]  pending_queue [16];

  // waiting frame of each port, and the entry that follows it
  logic [1:0]  pending_slot [16];
  logic [1:0]  next_slot [16];
  logic [15:0] pending_loaded;
  logic [13:0] pending_length [16];
  logic [13:0] pending_position [16];
  logic [12:0] need [16];
  logic [15:0] need_less [16];
  logic [16:0] margin [16];

  logic [63:0] slot_done;
  logic [63:0] slot_dropped;

  logic [15:0] pull_hit;
  logic [15:0] start_hit;
  logic [13:0] port_words [16];
  logic [15:0] pending_live;
  logic [15:0] pending_ready;
  logic [15:0] pending_ready_late;
  port_view_t  port_view [16];
  word_plan_t  port_plan [16];
  logic [15:0] port_fit_start;
  logic [15:0] port_split;
  logic [15:0] load;
  logic [1:0]  load_slot [16];
  logic [13:0] load_length [16];

  // split fragments: the waiting frame is advanced two cycles after the select stage
  logic        split_valid;
  logic [3:0]  split_port;
  logic [13:0] split_words_left;
  logic [2:0]  split_end;
  logic        split_gap;
  logic        split_long;
  logic [1:0]  split_cut;
  logic        advance_valid;
  logic [3:0]  advance_port;
  logic [13:0] advance_bytes;
  logic [15:0] split_busy;

  logic        settle_valid;
  logic [3:0]  settle_port;

  // per-port views and plans
  always_comb begin
    for (int port = 0; port < 16; port++) begin
      logic [5:0] slot;
      pull_hit[port] = capture_valid && capture_port == port[3:0];
      start_hit[port] = start_valid && start_port == port[3:0];
      port_words[port] = start_hit[port] ? start_words : words_left[port];
      slot = {port[3:0], pending_slot[port]};
      pending_live[port] = pending_loaded[port] && entry_valid[slot] && !slot_done[slot] && !slot_dropped[slot];
      pending_ready[port] = pending_live[port] && plan_ok[port] && entry_staged[slot];
      pending_ready_late[port] = pending_live[port] && plan_ok[port] && entry_staged_late[slot];

      port_view[port].mode = mode[port];
      port_view[port].left = left[port];
      port_view[port].to_end = to_end[port];
      port_view[port].idle_end = idle_end[port];
      port_view[port].idle_long = idle_long[port];
      port_view[port].header_tail = header_tail[port];
      port_view[port].ready = pending_ready[port];
      port_view[port].ready_late = pending_ready_late[port];
      port_view[port].need_less = need_less[port];
      port_view[port].need_low = need[port][2:0];
      port_view[port].need_small = need[port] <= 13'd4;
      port_view[port].length_low = pending_length[port][1:0];
      port_view[port].margin = margin[port];
      port_view[port].first = start_hit[port];
      port_view[port].first_fits = start_fits[port];
      port_view[port].first_gap = start_gap[port];
      port_view[port].first_planned = start_planned[port];
      port_view[port].first_short = start_short[port];
      port_view[port].first_shorter = start_shorter[port];
      port_view[port].words = port_words[port];
      port_plan[port] = plan_word(port_view[port]);

      port_fit_start[port] = pull_hit[port] && port_plan[port].b_data && port_plan[port].b_fit;
      port_split[port] = pull_hit[port] && port_plan[port].b_data && !port_plan[port].b_fit;
      split_busy[port] = (split_valid && split_port == port[3:0]) || (advance_valid && advance_port == port[3:0])
                      || (settle_valid && settle_port == port[3:0]);
    end
  end

  // first words one or three dwords short of the need, where the rule moves the cut
  always_comb begin
    for (int port = 0; port < 16; port++) begin
      quarter_words[port] = need[port][12:2];
      short_kind[port] = need[port][1:0] == 2'd1;
      shorter_kind[port] = need[port][1:0] == 2'd3 && pending_length[port][1:0] == 2'd1;
    end
  end

  // loading the next waiting frame, in queue order
  always_comb begin
    for (int port = 0; port < 16; port++) begin
      logic [5:0] slot;
      slot = {port[3:0], next_slot[port]};
      load_slot[port] = next_slot[port];
      load[port] = !pending_live[port] && !split_busy[port] && entry_valid[slot] && !slot_done[slot]
                && !slot_dropped[slot];
      load_length[port] = entry_info[slot].length;
    end
  end

  // ungated stream state
  always_ff @(posedge clk_core) begin
    for (int port = 0; port < 16; port++) begin
      if (core_reset) begin
        mode[port] <= MODE_IDLE;
      end else if (pull_hit[port]) begin
        mode[port] <= port_plan[port].next_mode;
      end
    end
  end

  // fragment state
  always_ff @(posedge clk_segment) begin
    for (int port = 0; port < 16; port++) begin
      if (pull_hit[port]) begin
        left[port] <= port_plan[port].next_left;
        to_end[port] <= port_plan[port].next_to_end;
        idle_end[port] <= port_plan[port].next_idle_end;
        idle_long[port] <= port_plan[port].next_idle_long;
        header_tail[port] <= port_plan[port].next_header_tail;
      end
      if (pull_hit[port] && port_plan[port].b_data) begin
        current_slot[port] <= pending_slot[port];
        current_last[port] <= port_plan[port].b_fit;
        current_info[port] <= pending_info[port];
        current_base[port] <= pending_base[port];
      end
    end
  end

  // waiting frame plan
  always_ff @(posedge clk_segment) begin
    for (int port = 0; port < 16; port++) begin
      logic [13:0] base_words;
      logic [12:0] fresh_need;
      if (core_reset) begin
        pending_loaded[port] <= 1'b0;
        pending_slot[port] <= '0;
        plan_ok[port] <= 1'b0;
      end else if (fab_down) begin
        pending_loaded[port] <= 1'b0;
        plan_ok[port] <= 1'b0;
      end else if (advance_valid && advance_port == port[3:0]) begin
        pending_length[port] <= pending_length[port] - advance_bytes;
        pending_position[port] <= pending_position[port] + advance_bytes;
        plan_ok[port] <= 1'b0;
      end else if (settle_valid && settle_port == port[3:0]) begin
        need[port] <= 13'(({2'b00, pending_length[port]} + 16'd11) >> 2);
        plan_ok[port] <= 1'b0;
      end else if (port_split[port] || split_busy[port]) begin
        plan_ok[port] <= 1'b0;
      end else if (port_fit_start[port]) begin
        pending_loaded[port] <= 1'b0;
        plan_ok[port] <= 1'b0;
      end else if (load[port]) begin
        fresh_need = 13'(({2'b00, load_length[port]} + 16'd11) >> 2);
        pending_slot[port] <= load_slot[port];
        pending_loaded[port] <= 1'b1;
        pending_length[port] <= load_length[port];
        pending_position[port] <= '0;
        need[port] <= fresh_need;
        plan_ok[port] <= 1'b0;
      end else begin
        plan_ok[port] <= pending_live[port];
      end

      // a load never meets a split or a start of the same port, so it is its own enable
      if (load[port]) begin
        pending_info[port] <= send_fields(entry_info[{port[3:0], load_slot[port]}]);
        pending_base[port] <= ring_base[{port[3:0], load_slot[port]}];
        pending_queue[port] <= entry_info[{port[3:0], load_slot[port]}].queue_id;
      end

      // queue order: a fab reset drops every entry, so loading resumes at the tail
      if (core_reset) begin
        next_slot[port] <= '0;
      end else if (fab_down) begin
        next_slot[port] <= entry_tail[port];
      end else if (port_fit_start[port]) begin
        next_slot[port] <= pending_slot[port] + 2'd1;
      end

      // read one cycle after need, while plan_ok is still low
      need_less[port] <= {3'd0, need[port]} - 16'd4;

      // margin of the waiting frame against the words left
      base_words = start_hit[port] ? start_words : words_left[port];
      if (pull_hit[port] && base_words != '0) begin
        margin[port] <= {1'b0, base_words, 2'b00} - {4'd0, need[port]} - 17'd4;
      end else begin
        margin[port] <= {1'b0, base_words, 2'b00} - {4'd0, need[port]};
      end

      // first-word limits: fits when 4 w >= need, except 4 w == need + 1
      fit_words[port] <= {3'd0, need[port][12:2]} + {13'd0, need[port][1:0] != 2'd0}
                       + {13'd0, need[port][1:0] == 2'd3};
      gap_words[port] <= need[port][1:0] == 2'd3 ? {3'd0, need[port][12:2]} + 14'd1 : 14'd0;
    end
  end

  // entry progress
  logic [5:0]  select_a_slot;
  logic [5:0]  select_b_slot;
  logic [63:0] slot_open;
  logic [63:0] slot_finished;
  logic [63:0] slot_finish;

  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      slot_open[slot] = mode[slot / 4] == MODE_DATA && current_slot[slot / 4] == slot[1:0];
    end
  end

  always_ff @(posedge clk_segment) begin
    for (int slot = 0; slot < 64; slot++) begin
      logic [3:0] port;
      port = slot[5:2];
      if (core_reset || entry_release[slot]) begin
        entry_started[slot] <= 1'b0;
        slot_done[slot] <= 1'b0;
        slot_dropped[slot] <= 1'b0;
        entry_release[slot] <= 1'b0;
        slot_finished[slot] <= 1'b0;
      end else begin
        if (pull_hit[port] && port_plan[port].b_data && pending_slot[port] == slot[1:0]) begin
          entry_started[slot] <= 1'b1;
          if (port_plan[port].b_fit) begin
            slot_done[slot] <= 1'b1;
          end
        end
        if (fab_down && entry_valid[slot]) begin
          slot_dropped[slot] <= 1'b1;
        end
        if (slot_finish[slot]) begin
          slot_finished[slot] <= 1'b1;
        end

        // a frame that underran may end before all its rows were requested; they are still
        // requested, so the row count of both domains stays in step, and the entry is freed after
        if ((slot_finished[slot] && (entry_fetched[slot] || slot_dropped[slot]))
            || (slot_dropped[slot] && !slot_open[slot])) begin
          entry_release[slot] <= 1'b1;
        end
      end
    end
  end

  // a frame is finished once its last word has left the address stage
  always_comb begin
    slot_finish = '0;
    if (select_valid && select_kind == KIND_MERGED) begin
      if (select_a_done && (select_a_last || select_a_drop)) begin
        slot_finish[select_a_slot] = 1'b1;
      end
      if (select_b_data && select_b_done && select_b_fit) begin
        slot_finish[select_b_slot] = 1'b1;
      end
    end
  end

  // select stage, from the pulled port's state; its next-state fields are not needed here
  port_view_t  view;
  /* verilator lint_off UNUSEDSIGNAL */
  word_plan_t  plan;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  port_now;

  assign port_now = capture_port;

  always_comb begin
    view = port_view[port_now];
    plan = plan_word(view);
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    select_port <= port_now;
    if (plan.error || (plan.b_idle && plan.a_end == 3'd0)) begin
      select_kind <= KIND_IDLE;
    end else if (plan.a_idle_tail) begin
      select_kind <= KIND_IDLE_TAIL;
    end else begin
      select_kind <= KIND_MERGED;
    end
  end

  always_ff @(posedge clk_segment) begin
    select_end <= plan.a_end;
    select_a_data <= plan.a_data;
    select_a_tail <= plan.a_tail;
    select_a_done <= plan.a_done;
    select_a_last <= current_last[port_now];
    select_a_drop <= slot_dropped[{port_now, current_slot[port_now]}];
    select_a_slot <= {port_now, current_slot[port_now]};
    select_b_data <= plan.b_data;
    select_b_idle <= plan.b_idle;
    select_b_fit <= plan.b_fit;
    select_b_gap <= plan.b_gap;
    select_b_long <= plan.b_long;
    select_b_cut <= plan.b_cut;
    select_b_done <= plan.b_done;
    select_b_end <= plan.b_end;
    select_b_slot <= {port_now, pending_slot[port_now]};
    select_b_length <= pending_length[port_now];
    select_b_position <= pending_position[port_now];
    select_words <= port_words[port_now];
    select_b_resume <= entry_started[{port_now, pending_slot[port_now]}] && !record_own;
    select_a_info <= current_info[capture_entry_port];
    select_a_base <= current_base[capture_entry_port];
    select_b_info <= pending_info[capture_entry_port];
    select_b_base <= pending_base[capture_entry_port];
  end

  // split pipeline: dwords sent, the waiting frame advanced, then its plan settles
  always_ff @(posedge clk_segment) begin
    if (core_reset) begin
      split_valid <= 1'b0;
      advance_valid <= 1'b0;
      settle_valid <= 1'b0;
    end else begin
      split_valid <= capture_valid && port_split[port_now];
      advance_valid <= split_valid;
      settle_valid <= advance_valid;
    end
    split_port <= port_now;
    split_words_left <= port_words[port_now];
    split_end <= plan.a_end;
    split_gap <= plan.b_gap;
    split_long <= plan.b_long;
    split_cut <= plan.b_cut;
    advance_port <= split_port;
    advance_bytes <= 14'({split_words_left, 4'b0000} - {13'd0, split_end, 2'b00}
                         - (split_gap ? (split_long ? 18'd20 : 18'd16) : 18'd8) - {16'd0, split_cut});
    settle_port <= advance_port;
  end

  // fragment record of each split frame, at {port, queue}, bank from the port's top bits
  logic [15:0] record_waiting;
  logic [15:0] record_written;
  logic        record_own;
  logic        record_read;
  logic [5:0]  record_read_slot;
  logic [9:0]  record_read_address;
  logic [1:0]  record_bank;
  logic [63:0] record_word [4];

  // A record waits from the split's advance until its bank is free. The pulled port's bank is left to
  // that port, so a write never takes a bank from a read, and a record still waiting at its own port's
  // pull is written then, while the header takes the same fields from the select stage.
  always_ff @(posedge clk_segment) begin
    for (int port = 0; port < 16; port++) begin
      if (core_reset || fab_down) begin
        record_waiting[port] <= 1'b0;
      end else if (advance_valid && advance_port == port[3:0]) begin
        record_waiting[port] <= 1'b1;
      end else if (record_written[port]) begin
        record_waiting[port] <= 1'b0;
      end
    end
  end

  always_comb begin
    record_own = capture_valid && record_waiting[port_now];
    record_read_slot = {port_now, pending_slot[port_now]};
    record_read = capture_valid && plan_ok[port_now] && entry_started[record_read_slot];
    record_read_address = {port_now, pending_queue[port_now]};
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_record
    logic [1:0]  pick;
    logic [3:0]  writer;
    logic        writing;
    logic        reading;
    logic [3:0]  written;
    logic [63:0] data;

    always_comb begin
      if (capture_valid && port_now[3:2] == bank) begin
        pick = port_now[1:0];
      end else if (record_waiting[4 * bank]) begin
        pick = 2'd0;
      end else if (record_waiting[4 * bank + 1]) begin
        pick = 2'd1;
      end else if (record_waiting[4 * bank + 2]) begin
        pick = 2'd2;
      end else begin
        pick = 2'd3;
      end
      writer = {2'(bank), pick};
      writing = record_waiting[writer];
      reading = record_read && port_now[3:2] == bank;
      data = {18'd0, pending_position[writer], pending_length[writer], pending_info[writer].port_id,
              pending_info[writer].key_index};
      for (int index = 0; index < 4; index++) begin
        written[index] = writing && pick == index[1:0];
      end
    end

    assign record_written[4 * bank +: 4] = written;

    sram_fragment u_record (
      .clk        (clk_segment),
      .enable     (writing || reading),
      .write      (writing),
      .address    (writing ? {pick, pending_queue[writer]} : record_read_address[7:0]),
      .write_data (data),
      .read_data  (record_word[bank])
    );
  end

  always_ff @(posedge clk_segment) begin
    record_bank <= record_read_address[9:8];
  end

  // resume fields for the header, registered straight from the macro
  always_ff @(posedge clk_segment) begin
    record_port_id <= record_word[record_bank][17:2];
    record_key_index <= record_word[record_bank][1:0];
  end

  // region wake
  logic any_open;
  logic any_rest;

  // a rest may be resumed with none of its bytes staged, and its header must still be sent
  always_comb begin
    any_open = 1'b0;
    any_rest = 1'b0;
    for (int port = 0; port < 16; port++) begin
      any_open = any_open || mode[port] == MODE_DATA;
      any_rest = any_rest || (pending_loaded[port] && entry_started[{port[3:0], pending_slot[port]}]);
    end
  end

  assign fragment_open = any_open;
  assign rest_waiting = any_rest;
  assign frames_held = any_open || (entry_valid != '0);
  assign entry_next = next_slot;
  assign wake = (slot_valid != '0) || (entry_valid != '0) || any_open || fab_down || split_valid || advance_valid || settle_valid;

endmodule
