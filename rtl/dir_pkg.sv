package dir_pkg;

  // directory organization
  localparam int CLUSTERS      = 32;
  localparam int CLUSTER_BITS  = 5;
  localparam int HOST_TAG_BITS = 15;
  localparam int LINE_BITS     = 46;
  localparam int BANK_BITS     = 2;
  localparam int BANKS         = 4;
  localparam int SET_BITS      = 8;
  localparam int SETS          = 256;
  localparam int TAG_BITS      = 21;
  localparam int WINDOW_BITS   = 15;
  localparam int ENTRY_BITS    = 56;
  localparam int CHECK_BITS    = 7;
  localparam int CODE_BITS     = 63;
  localparam int SRAM_BITS     = 128;

  // tracker
  localparam int TRACKERS      = 32;
  localparam int TRACKER_BITS  = 5;

  // flow control depths
  localparam int BANK_QUEUE_DEPTH    = 8;
  localparam int BANK_TOKENS         = 4;
  localparam int BANK_FILL_SLOTS     = 4;
  localparam int MERGE_BANK_DEPTH    = 4;
  localparam int MERGE_TRACKER_DEPTH = 4;
  localparam int MERGE_ERROR_DEPTH   = 2;
  localparam int HA_RSP_CREDITS      = 16;
  localparam int M2S_CREDITS         = 16;

  // scan chains per region, fixed at the first synthesis
  localparam int BANK_SCAN_CHAINS      = 14;
  localparam int TRACKER_SCAN_CHAINS   = 27;
  localparam int TOP_CORE_SCAN_CHAINS  = 8;
  localparam int TOP_RING_SCAN_CHAINS  = 1;
  localparam int SCAN_CHAINS = 4 * BANK_SCAN_CHAINS + TRACKER_SCAN_CHAINS
                             + TOP_CORE_SCAN_CHAINS + TOP_RING_SCAN_CHAINS;

  // home agent opcodes, ha_req_data[69:66]
  localparam logic [3:0] HA_RD_SHARED = 4'h1;
  localparam logic [3:0] HA_RD_OWN    = 4'h2;
  localparam logic [3:0] HA_EVICT     = 4'h3;

  // response status, ha_rsp_data[3:0]
  localparam logic [3:0] RSP_DIRECTORY  = 4'h0;
  localparam logic [3:0] RSP_DEVICE     = 4'h1;
  localparam logic [3:0] RSP_ERR_WINDOW = 4'h8;
  localparam logic [3:0] RSP_ERR_OPCODE = 4'h9;

  // bank operation codes
  localparam logic [1:0] OP_RD_SHARED = 2'd0;
  localparam logic [1:0] OP_RD_OWN    = 2'd1;
  localparam logic [1:0] OP_EVICT     = 2'd2;

  // directory states
  localparam logic [1:0] ST_I = 2'd0;
  localparam logic [1:0] ST_S = 2'd1;
  localparam logic [1:0] ST_E = 2'd2;
  localparam logic [1:0] ST_P = 2'd3;

  // CXL M2S and S2M encodings
  localparam logic [3:0] M2S_MEM_INV      = 4'b0000;
  localparam logic [3:0] M2S_MEM_RD       = 4'b0001;
  localparam logic [2:0] SNP_NO_OP        = 3'b000;
  localparam logic [1:0] META_FIELD_STATE = 2'b00;
  localparam logic [1:0] META_FIELD_NO_OP = 2'b11;
  localparam logic [1:0] META_INVALID     = 2'b00;
  localparam logic [1:0] META_ANY         = 2'b10;
  localparam logic [1:0] META_SHARED      = 2'b11;
  localparam logic [2:0] NDR_CMP          = 3'b000;
  localparam logic [2:0] DRS_MEM_DATA     = 3'b000;

  // ring packets
  localparam logic [1:0] RING_READ     = 2'd0;
  localparam logic [1:0] RING_WRITE    = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;
  localparam logic [1:0] RING_OK          = 2'd0;
  localparam logic [1:0] RING_BUSY        = 2'd1;
  localparam logic [1:0] RING_BAD_ADDRESS = 2'd2;

  // register addresses
  localparam logic [7:0] REG_ID                = 8'h00;
  localparam logic [7:0] REG_WINDOW_BASE       = 8'h01;
  localparam logic [7:0] REG_ECC_INJECT        = 8'h02;
  localparam logic [7:0] REG_STATUS            = 8'h03;
  localparam logic [7:0] REG_ECC_CORRECTED     = 8'h04;
  localparam logic [7:0] REG_ECC_UNCORRECTABLE = 8'h05;
  localparam logic [7:0] REG_S2M_DROPPED       = 8'h06;
  localparam logic [7:0] REG_REQUEST_ERRORS    = 8'h07;
  localparam logic [7:0] REG_BIST_CONTROL      = 8'h08;
  localparam logic [7:0] REG_BIST_STATUS       = 8'h09;
  localparam logic [7:0] REG_BIST_DONE         = 8'h0a;
  localparam logic [7:0] REG_BIST_PASS         = 8'h0b;
  localparam logic [7:0] REG_BIST_CYCLES       = 8'h0c;
  localparam logic [31:0] ID_VALUE             = 32'h4a44_0100;

  // directory entry: tag, state, sharers, nru
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [1:0]          state;
    logic [CLUSTERS-1:0] sharers;
    logic                nru;
  } entry_t;

  // host request from the interleave unit to a bank
  typedef struct packed {
    logic [1:0]               opcode;
    logic [CLUSTER_BITS-1:0]  cluster;
    logic [HOST_TAG_BITS-1:0] host_tag;
    logic [TAG_BITS-1:0]      tag;
    logic [SET_BITS-1:0]      set;
  } bank_req_t;
  localparam int BANK_REQ_BITS = $bits(bank_req_t);

  // bank to tracker messages
  localparam logic [1:0] MSG_MISS      = 2'd0;
  localparam logic [1:0] MSG_PHIT      = 2'd1;
  localparam logic [1:0] MSG_RELEASE   = 2'd2;
  localparam logic [1:0] MSG_FILL_DONE = 2'd3;

  typedef struct packed {
    logic [1:0]               kind;
    logic [TRACKER_BITS-1:0]  entry;
    logic [TRACKER_BITS-1:0]  wait_entry;
    logic [1:0]               opcode;
    logic [CLUSTER_BITS-1:0]  cluster;
    logic [HOST_TAG_BITS-1:0] host_tag;
    logic [TAG_BITS-1:0]      tag;
    logic [SET_BITS-1:0]      set;
    logic                     victim_valid;
    logic [1:0]               victim_state;
    logic [TAG_BITS-1:0]      victim_tag;
    logic [TRACKER_BITS-1:0]  victim_entry;
  } bank_msg_t;
  localparam int BANK_MSG_BITS = $bits(bank_msg_t);

  // tracker to bank fills and replays
  localparam logic FR_FILL   = 1'b0;
  localparam logic FR_REPLAY = 1'b1;

  typedef struct packed {
    logic                     kind;
    logic [TRACKER_BITS-1:0]  entry;
    logic [TAG_BITS-1:0]      tag;
    logic [SET_BITS-1:0]      set;
    logic [1:0]               state;
    logic [CLUSTERS-1:0]      sharers;
  } fill_t;

  typedef struct packed {
    logic                     kind;
    logic [TRACKER_BITS-1:0]  entry;
    logic [TAG_BITS-1:0]      tag;
    logic [SET_BITS-1:0]      set;
    logic [1:0]               opcode;
    logic [CLUSTER_BITS-1:0]  cluster;
    logic [HOST_TAG_BITS-1:0] host_tag;
    logic [11:0]              spare;
  } replay_t;
  localparam int FILL_BITS = $bits(fill_t);

  // responses, ha_rsp_data layout
  typedef struct packed {
    logic [HOST_TAG_BITS-1:0] host_tag;
    logic [CLUSTER_BITS-1:0]  cluster;
    logic [CLUSTERS-1:0]      snoop;
    logic [3:0]               status;
  } rsp_t;
  localparam int RSP_BITS = $bits(rsp_t);

  // MBIST status bit of each SRAM
  localparam int MBIST_SRAMS       = 18;
  localparam int MBIST_PAYLOAD     = 16;
  localparam int MBIST_EVICT_QUEUE = 17;

endpackage
