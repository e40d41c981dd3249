package dsf_pkg;

  localparam int PORTS = 16;
  localparam int SLOTS = 32;
  localparam int STAGING_LANES = 32;
  localparam int ENTRIES = 64;

  // descriptor fields
  typedef struct packed {
    logic [3:0]  port;
    logic [5:0]  queue_id;
    logic [11:0] vid;
    logic [2:0]  pcp;
    logic [13:0] length;
    logic [24:0] address;
  } descriptor_t;

  // held frame, as the frame path sees it
  typedef struct packed {
    logic [24:0] address;
    logic [13:0] length;
    logic [5:0]  queue_id;
    logic [15:0] port_id;
    logic [1:0]  key_index;
    logic        rewrite;
    logic [2:0]  new_pcp;
    logic [11:0] new_vid;
    logic [31:0] fcs_term;
  } slot_info_t;

  // result queue entry, what the send needs once the slot is freed
  typedef struct packed {
    logic [13:0] length;
    logic [5:0]  queue_id;
    logic [15:0] port_id;
    logic [1:0]  key_index;
    logic        rewrite;
    logic [2:0]  new_pcp;
    logic [11:0] new_vid;
    logic [31:0] fcs_term;
  } entry_info_t;

  // entry fields that the aligner reads at the address stage
  typedef struct packed {
    logic [13:0] length;
    logic [15:0] port_id;
    logic [1:0]  key_index;
    logic        rewrite;
    logic [2:0]  new_pcp;
    logic [11:0] new_vid;
    logic [31:0] fcs_term;
  } send_info_t;

  // one word of counter events from the pull path
  typedef struct packed {
    logic [3:0] port;
    logic       frame;
    logic [4:0] bytes;
    logic       split;
    logic       underrun;
    logic       idle;
  } count_event_t;

endpackage
