module output_aligner
  import dsf_pkg::*;
(
  input  logic         clk_stage_read,
  input  logic         core_reset,
  input  logic         fab_down,

  // select stage
  input  logic         select_valid,
  input  logic [3:0]   select_port,
  input  logic [1:0]   select_kind,
  input  logic [2:0]   select_end,
  input  logic         select_a_data,
  input  logic         select_a_tail,
  input  logic         select_a_done,
  input  logic         select_a_last,
  input  logic         select_a_drop,
  input  logic         select_b_data,
  input  logic         select_b_idle,
  input  logic         select_b_fit,
  input  logic         select_b_gap,
  input  logic         select_b_long,
  input  logic [1:0]   select_b_cut,
  input  logic         select_b_done,
  input  logic [2:0]   select_b_end,
  input  logic [13:0]  select_b_length,
  input  logic [13:0]  select_b_position,
  input  logic [13:0]  select_words,
  input  logic         select_b_resume,
  input  logic [15:0]  record_port_id,
  input  logic [1:0]   record_key_index,

  input  send_info_t   select_a_info,
  input  logic [8:0]   select_a_base,
  input  send_info_t   select_b_info,
  input  logic [8:0]   select_b_base,
  input  logic [11:0]  written_lanes [16],
  input  logic [11:0]  read_count [16],

  // staging read
  output logic [3:0]   read_enable,
  output logic [6:0]   read_address [4],
  input  logic [63:0]  read_data [4],
  output logic         free_valid,
  output logic [3:0]   free_port,
  output logic [2:0]   free_lanes,

  // merged word, valid in the cycle before the output register
  output logic [127:0] merged_word,
  output logic [4:0]   merged_bytes,
  output logic         merged_frame,
  output logic         merged_split,
  output logic         merged_idle,
  output logic         merged_underrun
);

  localparam logic [2:0] PART_ZERO = 3'd0;
  localparam logic [2:0] PART_DATA = 3'd1;
  localparam logic [2:0] PART_CARRY = 3'd2;
  localparam logic [2:0] PART_HEADER_HIGH = 3'd3;
  localparam logic [2:0] PART_HEADER_LOW = 3'd4;
  localparam logic [2:0] PART_IDLE_HIGH = 3'd5;
  localparam logic [2:0] PART_IDLE_LOW = 3'd6;

  // idle headers for PLI 0, 4, 8 and 12
  localparam logic [63:0] IDLE_HEADER [4] = '{
    64'h0000_FFFF_0000_299E,
    64'h0010_FFFF_0000_268D,
    64'h0020_FFFF_0000_37BB,
    64'h0030_FFFF_0000_38A8
  };

  logic        merged_select;
  assign merged_select = select_valid && select_kind == 2'd0;

  // per-port byte position, cut of the open fragment and straddled header
  logic [13:0] position [16];
  logic [1:0]  cut [16];
  logic [13:0] tail_length [16];
  logic [15:0] tail_last;
  logic [15:0] carry_staged;
  logic [31:0] carry [16];

  // address stage
  logic [2:0]  a_words;
  logic [2:0]  b_stop;
  logic [2:0]  b_words;
  logic        use_b;
  logic        a_carry;
  send_info_t  source_info;
  logic [8:0]  source_base;
  logic [13:0] source_position;
  logic [2:0]  source_words;
  logic [1:0]  payload_start;
  logic        source_drop;
  logic [15:0] a_left;
  logic [4:0]  a_bytes;
  logic [4:0]  b_bytes;
  logic [4:0]  source_bytes;
  logic [11:0] ring_byte;
  logic [6:0]  ring_row;
  logic [6:0]  lane_row [4];
  logic [3:0]  lane_needed;
  logic [2:0]  window_start;
  logic [1:0]  window_shift;
  logic [2:0]  frees;
  logic [11:0] split_words;
  logic [13:0] header_length;
  logic        header_last;
  send_info_t  header_info;
  logic [2:0]  part [4];
  logic [1:0]  idle_code;
  logic [15:0] fcs_offset;
  logic [2:0]  carry_bytes;
  logic [3:0]  carry_lanes;

  always_comb begin
    logic [4:0] a_span;
    logic [4:0] b_span;
    logic [4:0] a_end_sum;
    logic [4:0] b_end_sum;
    logic [4:0] last_byte;
    logic [15:0] carry_left;
    logic [2:0]  carry_need;
    logic [4:0]  carry_first;
    logic [4:0]  carry_last;
    a_words = select_a_data ? select_end - {2'd0, select_a_tail} : 3'd0;
    b_stop = select_b_done ? select_b_end : 3'd4;
    b_words = (select_b_data && b_stop > select_end + 3'd2) ? b_stop - select_end - 3'd2 : 3'd0;
    use_b = b_words != 3'd0;
    a_carry = a_words != 3'd0 && use_b;
    source_info = use_b ? select_b_info : select_a_info;
    source_base = use_b ? select_b_base : select_a_base;
    source_position = use_b ? select_b_position : position[select_port];
    source_words = use_b ? b_words : a_words;
    payload_start = use_b ? select_end[1:0] + 2'd2 : {1'b0, select_a_tail};
    source_drop = !use_b && select_a_drop;

    // frame bytes of each part, short of the word by the frame end or by a split fragment's padding
    a_left = {2'd0, select_a_info.length} - {2'd0, position[select_port]};
    a_span = {a_words, 2'b00} - ((select_a_done && !select_a_last) ? {3'd0, cut[select_port]} : 5'd0);
    if (a_left[15] || a_words == '0) begin
      a_bytes = '0;
    end else if (a_left < {11'd0, a_span}) begin
      a_bytes = a_left[4:0];
    end else begin
      a_bytes = a_span;
    end
    b_span = {b_words, 2'b00} - ((select_b_done && !select_b_fit) ? {3'd0, select_b_cut} : 5'd0);
    if (b_words == '0) begin
      b_bytes = '0;
    end else if ({2'd0, select_b_length} < {11'd0, b_span}) begin
      b_bytes = select_b_length[4:0];
    end else begin
      b_bytes = b_span;
    end
    source_bytes = use_b ? b_bytes : a_bytes;

    // staging rows under the 32-byte window. A frame starts on a ring lane, so its byte position is
    // added to eight times its lane base.
    ring_byte = {source_base, 3'b000} + 12'(source_position);
    window_start = ring_byte[4:2];
    window_shift = ring_byte[1:0];
    ring_row = ring_byte[11:5];
    for (int lane = 0; lane < 4; lane++) begin
      lane_row[lane] = (lane[1:0] >= window_start[2:1]) ? ring_row : ring_row + 7'd1;
    end
    lane_needed = '0;
    last_byte = {2'd0, ring_byte[2:0]} + source_bytes - 5'd1;
    for (int index = 0; index < 3; index++) begin
      if (source_bytes != '0 && index[1:0] <= last_byte[4:3]) begin
        lane_needed[2'(ring_byte[4:3] + index[1:0])] = 1'b1;
      end
    end

    // lanes freed: each lane completed, and the part-used last lane at the frame end
    a_end_sum = {2'd0, position[select_port][2:0]} + a_bytes;
    b_end_sum = {2'd0, select_b_position[2:0]} + b_bytes;
    frees = '0;
    if (select_a_data && !select_a_drop) begin
      frees = frees + {1'b0, a_end_sum[4:3]};
      if (select_a_done && select_a_last && a_end_sum[2:0] != '0) begin
        frees = frees + 3'd1;
      end
    end
    if (select_b_data) begin
      frees = frees + {1'b0, b_end_sum[4:3]};
      if (select_b_done && select_b_fit && b_end_sum[2:0] != '0) begin
        frees = frees + 3'd1;
      end
    end

    // header of a new fragment, or the second half of a straddled one
    split_words = 12'({select_words, 2'b00} - {13'd0, select_end}
                      - (select_b_gap ? (select_b_long ? 16'd5 : 16'd4) : 16'd2));
    if (select_b_data) begin
      header_length = select_b_fit ? select_b_length : 14'({split_words, 2'b00} - {12'd0, select_b_cut});
      header_last = select_b_fit;
      header_info = select_b_info;
    end else begin
      header_length = tail_length[select_port];
      header_last = tail_last[select_port];
      header_info = select_a_info;
    end

    // dword sources
    for (int index = 0; index < 4; index++) begin
      logic [2:0] dword;
      dword = index[2:0];
      part[index] = PART_ZERO;
      if (dword < select_end) begin
        if (select_a_data) begin
          if (dword == 3'd0 && select_a_tail) begin
            part[index] = PART_HEADER_LOW;
          end else begin
            part[index] = a_carry ? PART_CARRY : PART_DATA;
          end
        end
      end else if (select_b_data) begin
        if (dword == select_end) begin
          part[index] = PART_HEADER_HIGH;
        end else if (dword == select_end + 3'd1) begin
          part[index] = PART_HEADER_LOW;
        end else if (dword < b_stop) begin
          part[index] = PART_DATA;
        end else if (dword == b_stop) begin
          part[index] = PART_IDLE_HIGH;
        end
      end else if (select_b_idle) begin
        if (dword == select_end) begin
          part[index] = PART_IDLE_HIGH;
        end else if (dword == select_end + 3'd1) begin
          part[index] = PART_IDLE_LOW;
        end
      end
    end
    case (select_b_data ? 3'd3 : select_end)
      3'd0: idle_code = 2'd2;
      3'd1: idle_code = 2'd1;
      3'd2: idle_code = 2'd0;
      default: idle_code = 2'd3;
    endcase

    // frame byte arithmetic for fcs, padding and counting
    fcs_offset = {2'd0, source_info.length} - 16'd4 - {2'd0, source_position};
    if (a_left[15]) begin
      carry_bytes = '0;
    end else if (a_left >= 16'd4) begin
      carry_bytes = 3'd4;
    end else begin
      carry_bytes = a_left[2:0];
    end

    // lanes of the frame bytes in the four after the word, which a later frame end takes as its carry
    carry_left = fcs_offset + 16'd4 - {11'd0, source_words, 2'b00};
    if (carry_left[15] || carry_left == '0) begin
      carry_need = '0;
    end else if (carry_left >= 16'd4) begin
      carry_need = 3'd4;
    end else begin
      carry_need = carry_left[2:0];
    end
    carry_first = {window_start, window_shift} + {source_words, 2'b00};
    carry_last = carry_first + {2'd0, carry_need} - 5'd1;
    carry_lanes = '0;
    if (carry_need != '0) begin
      carry_lanes[carry_first[4:3]] = 1'b1;
      carry_lanes[carry_last[4:3]] = 1'b1;
    end
  end

  // per-port updates in pull order
  always_ff @(posedge clk_stage_read) begin
    for (int port = 0; port < 16; port++) begin
      if (merged_select && select_port == port[3:0]) begin
        if (select_b_data) begin
          position[port] <= select_b_position + {9'd0, b_words, 2'b00};
        end else begin
          position[port] <= position[port] + {9'd0, a_words, 2'b00};
        end
        if (select_b_data && !select_b_fit) begin
          cut[port] <= select_b_cut;
        end
        if (select_b_data && select_end == 3'd3) begin
          tail_length[port] <= header_length;
          tail_last[port] <= header_last;
        end
      end
    end
  end

  always_ff @(posedge clk_stage_read) begin
    if (core_reset) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= merged_select && frees != '0 && !fab_down;
    end
    free_port <= select_port;
    free_lanes <= frees;
  end

  // address stage registers
  logic         address_valid;
  logic [3:0]   address_port;
  logic [2:0]   address_window;
  logic [1:0]   address_shift;
  logic [3:0]   address_carry_lanes;
  logic [4:0]   address_bytes;
  logic [6:0]   address_row [4];
  logic [3:0]   address_needed;
  logic         address_drop;
  logic [2:0]   address_words;
  logic [1:0]   address_start;
  logic [2:0]   address_part [4];
  logic [1:0]   address_idle;
  logic [50:0]  address_fields;
  logic [15:0]  address_fcs_offset;
  logic [13:0]  address_position;
  logic [31:0]  address_fcs_term;
  logic         address_rewrite;
  logic [14:0]  address_new_tci;
  logic [2:0]   address_carry_bytes;
  logic         address_a_carry;
  logic         address_frame;
  logic         address_split;
  logic         address_idle_start;
  logic         address_carry;
  logic         address_resume;

  always_ff @(posedge clk_stage_read) begin
    if (core_reset) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= merged_select;
    end
  end

  always_ff @(posedge clk_stage_read) begin
    address_port <= select_port;
    address_window <= window_start;
    address_shift <= window_shift;
    address_carry_lanes <= carry_lanes;
    address_bytes <= source_bytes;
    address_row <= lane_row;
    address_needed <= lane_needed;
    address_drop <= source_drop || fab_down;
    address_words <= source_words;
    address_start <= payload_start;
    address_part <= part;
    address_idle <= idle_code;
    address_fields <= {header_length, header_info.key_index, header_info.port_id,
                       18'd0, header_last};
    address_fcs_offset <= fcs_offset;
    address_position <= source_position;
    address_fcs_term <= source_info.fcs_term;
    address_rewrite <= source_info.rewrite;
    address_new_tci <= {source_info.new_pcp, source_info.new_vid};
    address_carry_bytes <= carry_bytes;
    address_a_carry <= a_carry;
    address_frame <= (select_a_done && select_a_last) || (select_b_data && select_b_done && select_b_fit);
    address_split <= (select_a_done && !select_a_last) || (select_b_data && select_b_done && !select_b_fit);
    address_idle_start <= select_b_idle || (select_b_data && select_b_done && select_b_end == 3'd3);
    address_resume <= select_b_data && select_b_resume;
    address_carry <= a_carry && !select_a_drop && !fab_down;
  end

  // staging read addresses, registered in front of the macros
  always_ff @(posedge clk_stage_read) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (core_reset) begin
        read_enable[lane] <= 1'b0;
      end else begin
        read_enable[lane] <= merged_select && source_words != '0;
      end
      read_address[lane] <= {select_port, lane_row[lane][2:0]};
    end
  end

  // read stage: header check sequence and byte controls
  logic [12:0]  hec;
  logic [19:0]  byte_zero;
  logic [19:0]  byte_fcs;
  logic [1:0]   byte_fcs_index [20];
  logic [19:0]  byte_tci;

  logic [50:0]  header_fields;

  // a resumed fragment takes its port-id and key index from the fragment record
  always_comb begin
    header_fields = address_fields;
    if (address_resume) begin
      header_fields[36:19] = {record_key_index, record_port_id};
    end
  end

  xgem_hec u_hec (
    .header_fields (header_fields),
    .hec           (hec)
  );

  always_comb begin
    for (int index = 0; index < 20; index++) begin
      logic [15:0] relative;
      relative = 16'(index) - address_fcs_offset;
      byte_fcs[index] = !relative[15] && relative < 16'd4;
      byte_fcs_index[index] = relative[1:0];
      byte_zero[index] = (!relative[15] && relative >= 16'd4)
                      || (index[4:0] >= address_bytes && index[4:0] < {address_words, 2'b00});
      byte_tci[index] = address_rewrite && address_position <= 14'd15
                     && (16'(index) + {2'd0, address_position} == 16'd14
                         || 16'(index) + {2'd0, address_position} == 16'd15);
    end
  end

  // staged rows, judged in the cycle of the staging read
  logic [3:0] lane_staged;
  logic       underrun;

  // A lane's ring position is taken relative to the read count, whose 12 bits hold an underrun of a whole
  // frame, because the 9-bit ring position alone would wrap once the reader runs 256 lanes ahead.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [8:0]  ahead;
      logic [11:0] lead;
      ahead = {address_row[lane], 2'(lane)} - read_count[address_port][8:0];
      lead = {{3{ahead[8]}}, ahead} + read_count[address_port] - written_lanes[address_port];
      lane_staged[lane] = lead[11];
    end
    underrun = address_valid && !address_drop && (address_needed & ~lane_staged) != '0;
  end

  // staging state of the four bytes after each word, checked where the next word takes them
  always_ff @(posedge clk_stage_read) begin
    for (int port = 0; port < 16; port++) begin
      if (address_valid && address_port == port[3:0] && address_words != '0) begin
        carry_staged[port] <= (address_carry_lanes & ~lane_staged) == '0;
      end
    end
  end

  logic         read_valid;
  logic [3:0]   read_port;
  logic [2:0]   read_window;
  logic [1:0]   read_shift;
  logic [3:0]   read_staged;
  logic         read_drop;
  logic [2:0]   read_words;
  logic [1:0]   read_start;
  logic [2:0]   read_part [4];
  logic [1:0]   read_idle;
  logic [63:0]  read_header;
  logic [19:0]  read_zero;
  logic [19:0]  read_fcs;
  logic [1:0]   read_fcs_index [20];
  logic [19:0]  read_tci;
  logic         read_tci_odd;
  logic [31:0]  read_fcs_term;
  logic [14:0]  read_new_tci;
  logic [4:0]   read_bytes;
  logic         read_frame;
  logic         read_split;
  logic         read_idle_start;
  logic         read_underrun;

  always_ff @(posedge clk_stage_read) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= address_valid;
    end
  end

  always_ff @(posedge clk_stage_read) begin
    read_port <= address_port;
    read_window <= address_window;
    read_shift <= address_shift;
    read_staged <= lane_staged;
    read_drop <= address_drop;
    read_words <= address_words;
    read_start <= address_start;
    read_part <= address_part;
    read_idle <= address_idle;
    read_header <= {header_fields, hec};
    read_zero <= byte_zero;
    read_fcs <= byte_fcs;
    read_fcs_index <= byte_fcs_index;
    read_tci <= byte_tci;
    read_tci_odd <= address_position[0];
    read_fcs_term <= address_fcs_term;
    read_new_tci <= address_new_tci;
    read_bytes <= address_bytes + (address_a_carry ? {2'd0, address_carry_bytes} : 5'd0);
    read_frame <= address_frame;
    read_split <= address_split;
    read_idle_start <= address_idle_start;
    read_underrun <= underrun || (address_valid && address_carry && !carry_staged[address_port]);
  end

  // read-data register
  logic         data_valid;
  logic [3:0]   data_port;
  logic [255:0] data_window;
  logic [2:0]   data_window_start;
  logic [1:0]   data_shift;
  logic [3:0]   data_staged;
  logic         data_drop;
  logic [2:0]   data_words;
  logic [1:0]   data_start;
  logic [2:0]   data_part [4];
  logic [1:0]   data_idle;
  logic [63:0]  data_header;
  logic [19:0]  data_zero;
  logic [19:0]  data_fcs;
  logic [1:0]   data_fcs_index [20];
  logic [19:0]  data_tci;
  logic         data_tci_odd;
  logic [31:0]  data_fcs_term;
  logic [14:0]  data_new_tci;
  logic [4:0]   data_bytes;
  logic         data_frame;
  logic         data_split;
  logic         data_idle_start;
  logic         data_underrun;

  always_ff @(posedge clk_stage_read) begin
    if (core_reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk_stage_read) begin
    data_port <= read_port;
    data_window <= {read_data[0], read_data[1], read_data[2], read_data[3]};
    data_window_start <= read_window;
    data_shift <= read_shift;
    data_staged <= read_staged;
    data_drop <= read_drop;
    data_words <= read_words;
    data_start <= read_start;
    data_part <= read_part;
    data_idle <= read_idle;
    data_header <= read_header;
    data_zero <= read_zero;
    data_fcs <= read_fcs;
    data_fcs_index <= read_fcs_index;
    data_tci <= read_tci;
    data_tci_odd <= read_tci_odd;
    data_fcs_term <= read_fcs_term;
    data_new_tci <= read_new_tci;
    data_bytes <= read_bytes;
    data_frame <= read_frame;
    data_split <= read_split;
    data_idle_start <= read_idle_start;
    data_underrun <= read_underrun;
  end

  // rotate stage: window dwords in frame order, the byte offset, then tag and fcs edits
  logic [31:0] window_dword [8];
  logic [7:0]  window_byte [24];
  logic [7:0]  stream_byte [20];

  always_comb begin
    for (int dword = 0; dword < 8; dword++) begin
      window_dword[dword] = data_staged[dword / 2] ? data_window[255 - 32 * dword -: 32] : 32'd0;
    end
    for (int index = 0; index < 6; index++) begin
      logic [2:0]  select;
      logic [31:0] value;
      select = data_window_start + index[2:0];
      value = window_dword[select];
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        window_byte[4 * index + byte_index] = value[31 - 8 * byte_index -: 8];
      end
    end
    for (int index = 0; index < 20; index++) begin
      stream_byte[index] = window_byte[index + int'(data_shift)];
    end
  end

  logic [7:0]  edited_byte [20];

  always_comb begin
    for (int index = 0; index < 20; index++) begin
      logic [7:0] value;
      value = stream_byte[index];
      if (data_tci[index]) begin
        // byte 15 of the frame takes the vid's low bits, and a rest may start there
        if (index[0] ^ data_tci_odd) begin
          value = data_new_tci[7:0];
        end else begin
          value = {data_new_tci[14:12], value[4], data_new_tci[11:8]};
        end
      end
      if (data_fcs[index]) begin
        value = value ^ data_fcs_term[31 - 8 * data_fcs_index[index] -: 8];
      end
      if (data_zero[index] || data_drop) begin
        value = 8'd0;
      end
      edited_byte[index] = value;
    end
  end

  logic         rotate_valid;
  logic [3:0]   rotate_port;
  logic [31:0]  rotate_stream [5];
  logic [2:0]   rotate_words;
  logic [1:0]   rotate_start;
  logic [2:0]   rotate_part [4];
  logic [1:0]   rotate_idle;
  logic [63:0]  rotate_header;
  logic         rotate_carry_write;
  logic [4:0]   rotate_bytes;
  logic         rotate_frame;
  logic         rotate_split;
  logic         rotate_idle_start;
  logic         rotate_underrun;

  always_ff @(posedge clk_stage_read) begin
    if (core_reset) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= data_valid;
    end
  end

  always_ff @(posedge clk_stage_read) begin
    rotate_port <= data_port;
    for (int index = 0; index < 5; index++) begin
      rotate_stream[index] <= {edited_byte[4 * index], edited_byte[4 * index + 1],
                               edited_byte[4 * index + 2], edited_byte[4 * index + 3]};
    end
    rotate_words <= data_words;
    rotate_start <= data_start;
    rotate_part <= data_part;
    rotate_idle <= data_idle;
    rotate_header <= data_header;
    rotate_carry_write <= data_words != '0;
    rotate_bytes <= data_bytes;
    rotate_frame <= data_frame;
    rotate_split <= data_split;
    rotate_idle_start <= data_idle_start;
    rotate_underrun <= data_underrun;
  end

  // merge stage
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      logic [1:0]  stream_index;
      logic [63:0] idle_header;
      logic [31:0] value;
      stream_index = index[1:0] - rotate_start;
      idle_header = IDLE_HEADER[rotate_idle];
      case (rotate_part[index])
        PART_DATA: value = rotate_stream[{1'b0, stream_index}];
        PART_CARRY: value = carry[rotate_port];
        PART_HEADER_HIGH: value = rotate_header[63:32];
        PART_HEADER_LOW: value = rotate_header[31:0];
        PART_IDLE_HIGH: value = idle_header[63:32];
        PART_IDLE_LOW: value = idle_header[31:0];
        default: value = 32'd0;
      endcase
      merged_word[127 - 32 * index -: 32] = value;
    end
    merged_bytes = rotate_bytes;
    merged_frame = rotate_frame;
    merged_split = rotate_split;
    merged_idle = rotate_idle_start;
    merged_underrun = rotate_underrun;
  end

  // four bytes after the word, for a frame end that shares its word with the next header
  always_ff @(posedge clk_stage_read) begin
    if (rotate_valid && rotate_carry_write) begin
      carry[rotate_port] <= rotate_stream[rotate_words];
    end
  end

endmodule
