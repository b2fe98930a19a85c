// Restbus engine types

package rbs_pkg;

  // Sizes
  localparam int unsigned NUM_SLOTS = 5;
  localparam int unsigned FRAMES = 512;
  localparam int unsigned SIGNALS = 2048;
  localparam int unsigned PLACEMENTS = 2048;
  localparam int unsigned WHEEL_SLOTS = 512;
  localparam int unsigned SLOT_BITS = 512;
  localparam int unsigned EGRESS_WORDS = 256;
  localparam int unsigned NUM_MACROS = 13;
  localparam int unsigned MBIST_CYCLES_W = 16;

  // Descriptor, as stored in the descriptor memory
  typedef struct packed {
    logic [7:0]  counter;
    logic        listed;
    logic [5:0]  crc_offset;
    logic [5:0]  counter_offset;
    logic [1:0]  profile;
    logic [8:0]  count;
    logic [10:0] layout_base;
    logic [6:0]  length;
    logic [3:0]  channel;
    logic        enable;
    logic [8:0]  period;
  } descriptor_t;

  // Bits of the descriptor that the scheduler owns
  localparam logic [63:0] DESC_SCHED_MASK = 64'hFF80_0000_0000_0000;

  // Placement, the low 26 bits of a layout entry
  typedef struct packed {
    logic        big_endian;
    logic [4:0]  width_m1;
    logic [8:0]  position;
    logic [10:0] signal;
  } placement_t;

  // Frame job from the scheduler to the packer
  typedef struct packed {
    logic [8:0]  frame;
    logic [10:0] layout_base;
    logic [8:0]  count;
    logic [6:0]  length;
    logic [3:0]  channel;
    logic [1:0]  profile;
    logic [5:0]  counter_offset;
    logic [5:0]  crc_offset;
    logic [7:0]  counter;
  } frame_job_t;

  // E2E profiles
  localparam logic [1:0] PROFILE_NONE = 2'd0;
  localparam logic [1:0] PROFILE_CRC8 = 2'd1;
  localparam logic [1:0] PROFILE_CRC16 = 2'd2;
  localparam logic [1:0] PROFILE_CRC32 = 2'd3;

  // AXI4-Lite responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // MBIST macro numbers
  localparam int unsigned MACRO_VALUE0 = 0;
  localparam int unsigned MACRO_LAYOUT0 = 4;
  localparam int unsigned MACRO_DESC = 8;
  localparam int unsigned MACRO_HEADS = 9;
  localparam int unsigned MACRO_LINKS = 10;
  localparam int unsigned MACRO_EGRESS0 = 11;

  // TAP
  localparam logic [31:0] IDCODE = 32'h0B51_0001;
  localparam logic [31:0] ID_VALUE = 32'h5242_5301;

endpackage
