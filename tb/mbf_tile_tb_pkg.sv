package mbf_tile_tb_pkg;

  localparam int LANES = 32;
  localparam int NOMINAL = 32 / LANES;
  localparam int ELEMENTS = 256;
  localparam int STREAMS = 16;
  localparam int DELAY_MIN = 32;
  localparam int DELAY_MAX = 480;
  localparam int FILL_SAMPLES = 512;
  localparam int HISTORY = 1024;
  localparam int CONTROL_RESET = 'h5004;
  localparam int HOLD_OFF = 24;

  // bit 16 of a sample word: the frame sequence bit, or 0 in the base function
`ifdef MBF_FRAME_SEQ
  localparam bit FRAME_SEQUENCE = 1'b1;
`else
  localparam bit FRAME_SEQUENCE = 1'b0;
`endif

  localparam int TYPE_IDLE = 0;
  localparam int TYPE_CONFIG = 1;
  localparam int TYPE_TABLE = 2;
  localparam int TYPE_LINE = 3;
  localparam int TYPE_FORWARD = 4;
  localparam int TYPE_UNKNOWN = 15;

  // element of partition-local slot j in group g
  function automatic int slot_element(int group, int slot);
    int row;
    int col;
    row = 4 * (slot / 2) + group / 4;
    col = 4 * (slot % 2) + 2 * (group % 2) + (group / 2) % 2;
    return 8 * row + col;
  endfunction

  function automatic int element_group(int element);
    int row;
    int col;
    row = element / 8;
    col = element % 8;
    return 4 * (row % 4) + 2 * (col % 2) + (col % 4) / 2;
  endfunction

  function automatic int element_subarray(int element);
    return 2 * ((element / 8) / 4) + (element % 8) / 4;
  endfunction

  function automatic int data_length(int packet_type);
    case (packet_type)
      TYPE_CONFIG: return 2;
      TYPE_TABLE: return 49;
      TYPE_FORWARD: return 13;
      default: return 0;
    endcase
  endfunction

  function automatic int saturate14(int value);
    if (value > 8191)
      return 8191;
    if (value < -8192)
      return -8192;
    return value;
  endfunction

  function automatic int accumulate(int value, bit sample, int leak, int step);
    int leak_term;
    leak_term = (leak == 0) ? 0 : (value >>> leak);
    return saturate14(value - leak_term + (sample ? step : -step));
  endfunction

  function automatic logic [23:0] parameter_entry(int delay, int rate);
    logic [23:0] entry;
    entry[8:0] = delay[8:0];
    entry[23:9] = rate[14:0];
    return entry;
  endfunction

  // splitmix64 output stage, used as a stateless hash
  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9e3779b97f4a7c15;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

endpackage
