// ------------------------------------------------------------------
// tcls_tb_pkg.sv : testbench figures, ring frames and random numbers
// ------------------------------------------------------------------

package tcls_tb_pkg;

  // ------------------------------------------------------------------
  // Figures of the interface specification
  // ------------------------------------------------------------------

  localparam int  RESULT_LATENCY    = 22;
  localparam int  LATENCY_LIMIT     = 24;
  localparam int  RESULT_ENTRIES    = 32;
  localparam int  CORE_RESET_CYCLES = 4;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  CORE_HOLD_EDGE    = 2;
  localparam int  RING_DROP_EDGE    = 3;
  localparam int  FRAME_SPACING     = 48;
  localparam int  VISIBLE_AFTER     = 64;
  localparam real RING_PERIOD_NS    = 10.0;

  localparam logic [15:0] STATUS_NONE     = 16'h0000;
  localparam logic [15:0] STATUS_TAKEN    = 16'h0001;
  localparam logic [15:0] STATUS_BUSY     = 16'h0002;
  localparam logic [15:0] STATUS_REJECTED = 16'h0003;

  localparam int KIND_NODE = 0;
  localparam int KIND_RULE = 1;

  localparam int NODE_FRAME_WORDS = 7;
  localparam int RULE_FRAME_WORDS = 19;
  localparam int FRAME_WORDS_MAX  = 24;

  // ------------------------------------------------------------------
  // Frame outcomes seen by the ring master
  // ------------------------------------------------------------------

  localparam int OUTCOME_TAKEN    = 1;
  localparam int OUTCOME_BUSY     = 2;
  localparam int OUTCOME_REJECTED = 3;
  localparam int OUTCOME_NONE     = 4;
  localparam int OUTCOME_LOST     = 5;

  function automatic string outcome_name(input int outcome);
    case (outcome)
      OUTCOME_TAKEN:    return "TAKEN";
      OUTCOME_BUSY:     return "BUSY";
      OUTCOME_REJECTED: return "REJECTED";
      OUTCOME_NONE:     return "NONE";
      OUTCOME_LOST:     return "LOST";
      default:          return "UNKNOWN";
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Ring frames
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [FRAME_WORDS_MAX-1:0][15:0] words;
    logic [4:0]                       length;
    logic                             for_dut;
  } frame_t;

  function automatic logic [15:0] header_word(input int hop, input int kind, input int subset);
    logic [15:0] word;
    word        = '0;
    word[15:10] = hop[5:0];
    word[9:8]   = kind[1:0];
    word[7:6]   = subset[1:0];
    return word;
  endfunction

  function automatic frame_t node_frame(input int subset, input int address, input logic [63:0] node);
    frame_t frame;
    frame          = '0;
    frame.words[0] = header_word(0, KIND_NODE, subset);
    frame.words[1] = {8'h00, address[7:0]};
    for (int index = 0; index < 4; index++)
      frame.words[2 + index] = node[63 - 16 * index -: 16];
    frame.words[6] = STATUS_NONE;
    frame.length   = 5'(NODE_FRAME_WORDS);
    frame.for_dut  = 1'b1;
    return frame;
  endfunction

  function automatic frame_t rule_frame(input int subset, input int address, input logic [255:0] rule);
    frame_t frame;
    frame          = '0;
    frame.words[0] = header_word(0, KIND_RULE, subset);
    frame.words[1] = {8'h00, address[7:0]};
    for (int index = 0; index < 16; index++)
      frame.words[2 + index] = rule[255 - 16 * index -: 16];
    frame.words[18] = STATUS_NONE;
    frame.length    = 5'(RULE_FRAME_WORDS);
    frame.for_dut   = 1'b1;
    return frame;
  endfunction

  function automatic int frame_kind(input frame_t frame);
    return int'(frame.words[0][9:8]);
  endfunction

  // ------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------

  // A private xorshift generator keeps every run repeatable from its
  // seed, whatever the simulator does with $urandom.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(input int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(unsigned'(seed)) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 64'h1;
    repeat (8)
      void'(random_u32());
  endfunction

  function automatic int unsigned random_u32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(random_u32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit random_chance(input int percent);
    return int'(random_u32() % 100) < percent;
  endfunction

  function automatic logic [127:0] random_word128();
    return {random_u32(), random_u32(), random_u32(), random_u32()};
  endfunction

endpackage
