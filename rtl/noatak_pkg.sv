package noatak_pkg;

  // sizing
  localparam int STRIPS = 2;
  localparam int GROUPS = 4;
  localparam int CHANNELS = GROUPS * STRIPS;
  localparam int RINGS = (STRIPS + 1) / 2;
  localparam int RING_BUFFERS = GROUPS * RINGS;
  localparam int GROUP_MEMS = STRIPS + RINGS;
  localparam int TOP_MEMS = 2;
  localparam int SCAN_GROUP = 6;
  localparam int SCAN_TOP = 5;
  localparam int SCAN_CHAINS = GROUPS * SCAN_GROUP + SCAN_TOP;

  // sample and time
  localparam int SAMPLE_BITS = 12;
  localparam int TIME_BITS = 16;

  // hit search latency bound, hit time to hit-buffer write
  localparam int HIT_LATENCY = 128;

  // hit-buffer retirement age
  localparam int RETIRE_AGE = 16384;

  // link word types, bits 31:30
  localparam logic [1:0] WORD_CONTROL = 2'b00;
  localparam logic [1:0] WORD_HIT_HIGH = 2'b01;
  localparam logic [1:0] WORD_HIT_LOW = 2'b10;
  localparam logic [1:0] WORD_RAW = 2'b11;

  // control word kinds, bits 29:28
  localparam logic [1:0] CTRL_FRAME_HEADER = 2'b00;
  localparam logic [1:0] CTRL_FRAME_TRAILER = 2'b01;
  localparam logic [1:0] CTRL_RAW_HEADER = 2'b10;

  // strip configuration, one per channel
  typedef struct packed {
    logic enable;
    logic template_valid;
    logic [11:0] pedestal;
    logic [2:0] baseline_shift;
    logic [11:0] baseline_threshold;
    logic [5:0] holdoff;
    logic [9:0] freeze_limit;
    logic [7:0] pz_k;
    logic [11:0] peak_threshold;
    logic [3:0] charge_pre;
    logic [5:0] charge_post;
    logic [3:0] cf_fraction;
  } strip_cfg_t;

  localparam int STRIP_CFG_BITS = $bits(strip_cfg_t);

  // hit record of a strip, before the group and strip numbers are added
  typedef struct packed {
    logic [15:0] time_coarse;
    logic [5:0] time_fine;
    logic [15:0] charge;
    logic [11:0] amplitude;
    logic overlap_early;
    logic overlap_late;
    logic flag_saturated;
    logic flag_third_template;
    logic flag_window_truncated;
    logic flag_template_invalid;
  } strip_hit_t;

  localparam int STRIP_HIT_BITS = $bits(strip_hit_t);

  // hit record leaving a group
  typedef struct packed {
    logic [1:0] strip;
    strip_hit_t hit;
  } group_hit_t;

  localparam int GROUP_HIT_BITS = $bits(group_hit_t);

  // hit record in the hit buffer and on the link, 60 payload bits
  typedef struct packed {
    logic [3:0] channel;
    strip_hit_t hit;
  } hit_record_t;

  localparam int HIT_RECORD_BITS = $bits(hit_record_t);

  // raw-sample flags of one strip
  typedef struct packed {
    logic enabled;
    logic over_threshold;
    logic saturated;
  } raw_flags_t;

  // bist operation broadcast to the groups
  typedef enum logic [1:0] {
    BIST_IDLE = 2'd0,
    BIST_WRITE = 2'd1,
    BIST_READ = 2'd2
  } bist_op_t;

endpackage
