package voq_tb_pkg;

  localparam int SLICES = 8;
  localparam int MAX_VOQS = 256;
  // the block is built with this many VOQs a slice, and PARAMS must read it back
  localparam int VOQS = 128;
  // the class takes tag[1:0] at 128 VOQs and tag[2:0] at 256
  localparam int CLASS_BITS = (VOQS > 128) ? 3 : 2;
  localparam int LANES = SLICES * MAX_VOQS;
  localparam int BUFFER_WORDS = 256;
  localparam int ADAPTER_WORDS = 16;
  localparam int HEADER_QUEUE_DEPTH = 64;
  localparam int BALANCE_MAX = 32767;
  localparam int QUANTUM_MIN = 352;
  localparam int CLEAR_CYCLES = 128;
  localparam int SELECT_TO_PIN = 5;
  localparam int LATENCY_BOUND = 6;
  localparam int LAPSE_SCAN_CYCLES = 128;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PARAMS = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_LAPSE_PRESCALE = 12'h010;
  localparam logic [11:0] ADDR_LAPSE_LIMIT = 12'h014;
  localparam logic [11:0] ADDR_QUANTUM = 12'h018;
  localparam logic [11:0] ADDR_DEPTH_LIMIT = 12'h01C;
  localparam logic [11:0] ADDR_DEST_ENABLE = 12'h020;
  localparam logic [11:0] ADDR_LATENCY_MAX = 12'h030;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h564F5101;

  // counter index e of slice s sits at ADDR_COUNTERS + 0x20 s + 4 e
  localparam int RX_CELLS = 0;
  localparam int TX_CELLS = 1;
  localparam int TRIMS = 2;
  localparam int DROP_FRAMING = 3;
  localparam int DROP_ROUTE = 4;
  localparam int DROP_LIMIT = 5;
  localparam int DROP_HEADER = 6;
  localparam int GRANT_SAT = 7;
  localparam int COUNTER_KINDS = 8;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  typedef struct packed {
    logic [255:0] data;
    logic sop;
    logic eop;
    logic [4:0] empty;
    logic [15:0] tag;
    logic [31:0] id;
  } rx_word_t;

  typedef struct {
    int unsigned id;
    int slice;
    int voq;
    int length;
    int empty;
    int tag;
    int size;
    longint eop_cycle;
    longint deadline;
  } cell_t;

  typedef struct {
    longint cycle;
    int bytes;
  } grant_event_t;

  typedef struct {
    longint due;
    logic [31:0] data;
  } pending_grant_t;

  function automatic string counter_name(int kind);
    case (kind)
      RX_CELLS: return "RX_CELLS";
      TX_CELLS: return "TX_CELLS";
      TRIMS: return "TRIMS";
      DROP_FRAMING: return "DROP_FRAMING";
      DROP_ROUTE: return "DROP_ROUTE";
      DROP_LIMIT: return "DROP_LIMIT";
      DROP_HEADER: return "DROP_HEADER";
      default: return "GRANT_SAT";
    endcase
  endfunction

  // These two are kept out of line. Inlined into every unrolled call of queue_cell they made the bench's
  // main process about 200 MB of C++, whose build took up to 19 GB.
  function automatic logic [31:0] mix32(logic [31:0] value);
    /*verilator no_inline_task*/
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // the cell id and word index sit in the low bits so that a wrong word names itself
  function automatic logic [255:0] word_data(logic [31:0] seed, logic [31:0] id, int index);
    /*verilator no_inline_task*/
    logic [255:0] data;
    for (int lane = 0; lane < 8; lane++) begin
      data[32*lane +: 32] = mix32(seed ^ (id * 32'h9E3779B1) ^ (index * 8 + lane));
    end
    data[31:0] = id;
    data[39:32] = 8'(index);
    return data;
  endfunction

  function automatic int voq_of_tag(logic [15:0] tag);
    return (int'(tag[12:8]) << CLASS_BITS) | (int'(tag[2:0]) & ((1 << CLASS_BITS) - 1));
  endfunction

  function automatic int first_voq_of(int destination);
    return destination << CLASS_BITS;
  endfunction

  function automatic int cell_bytes(int length, int empty);
    return 32 * length - empty;
  endfunction

  function automatic int quanta_needed(int excess, int quantum);
    if (excess >= quantum) begin
      return 0;
    end
    return (quantum - excess + quantum - 1) / quantum;
  endfunction

  function automatic logic [31:0] grant_word(int slice, int voq, int bytes);
    return {3'(slice), 8'(voq), 6'b0, 15'(bytes)};
  endfunction

endpackage

module voq_tb;
  import voq_tb_pkg::*;

  // core_clk edges from the first core_clk edge after an accepting fab_clk edge to the selection on an idle
  // slice; at some phases of the two clocks the grant crosses one core cycle later, so a count reads one more
  localparam int GRANT_TO_SELECT [SLICES] = '{14, 12, 10, 8, 8, 10, 12, 14};
  localparam int CROSSING_JITTER = 1;

  // core_clk edges from the edge that accepts a cell's last word on an idle slice to the reference edge, the
  // third fab_clk edge after which raises the cell's request
  localparam int ACCEPT_TO_REQUEST [SLICES] = '{24, 22, 20, 18, 18, 20, 22, 24};

  // every input changes this long after the edge of its clock, so that a flop behind a clock gate samples the
  // value of the cycle before, as an ordinary flop does
  localparam realtime DRIVE_SKEW = 0.05;

  localparam int RESET_CYCLES = 24;
  localparam int RESET_GRACE = 16;
  localparam int CORE_RESET_SEEN_BY_FAB = 24;
  localparam int ACCEPT_SLACK = 12;
  localparam int GRANT_PATH_MAX = 96;
  // rx_ready follows an acceptance after five edges and a freed word after three, and the reserve takes the
  // words that arrive meanwhile
  localparam int READY_RESERVE = 4;
  localparam int ACCEPT_TO_READY = 5;
  localparam int FREE_TO_READY = 3;
  // a refused cell's acceptance can wait a cycle behind a selection, which the bench cannot see, so its words
  // are counted free at the later of the two edges
  localparam int REFUSAL_TO_FREE = 11;
  localparam int CONFIG_SETTLE = 20;
  localparam int SWEEP_CYCLES = 1024;
  localparam real WATCHDOG_NS = 60000.0;

  // clocks
  real core_period_ns;
  real fab_period_ns;
  logic core_clk;
  logic fab_clk;

  // ports
  logic core_rst_n;
  logic fab_rst_n;
  logic rx_valid [SLICES];
  logic rx_ready [SLICES];
  logic [255:0] rx_data [SLICES];
  logic rx_sop [SLICES];
  logic rx_eop [SLICES];
  logic [4:0] rx_empty [SLICES];
  logic [15:0] rx_tag [SLICES];
  logic tx_valid [SLICES];
  logic [255:0] tx_data [SLICES];
  logic tx_sop [SLICES];
  logic tx_eop [SLICES];
  logic [4:0] tx_empty [SLICES];
  logic tx_trim [SLICES];
  logic [15:0] tx_tag [SLICES];
  logic tx_credit [SLICES];
  logic gnt_valid;
  logic gnt_ready;
  logic [31:0] gnt_data;
  logic req_valid;
  logic req_ready;
  logic [31:0] req_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  voq_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .rx0_valid(rx_valid[0]),
    .rx0_ready(rx_ready[0]),
    .rx0_data(rx_data[0]),
    .rx0_sop(rx_sop[0]),
    .rx0_eop(rx_eop[0]),
    .rx0_empty(rx_empty[0]),
    .rx0_tag(rx_tag[0]),
    .rx1_valid(rx_valid[1]),
    .rx1_ready(rx_ready[1]),
    .rx1_data(rx_data[1]),
    .rx1_sop(rx_sop[1]),
    .rx1_eop(rx_eop[1]),
    .rx1_empty(rx_empty[1]),
    .rx1_tag(rx_tag[1]),
    .rx2_valid(rx_valid[2]),
    .rx2_ready(rx_ready[2]),
    .rx2_data(rx_data[2]),
    .rx2_sop(rx_sop[2]),
    .rx2_eop(rx_eop[2]),
    .rx2_empty(rx_empty[2]),
    .rx2_tag(rx_tag[2]),
    .rx3_valid(rx_valid[3]),
    .rx3_ready(rx_ready[3]),
    .rx3_data(rx_data[3]),
    .rx3_sop(rx_sop[3]),
    .rx3_eop(rx_eop[3]),
    .rx3_empty(rx_empty[3]),
    .rx3_tag(rx_tag[3]),
    .rx4_valid(rx_valid[4]),
    .rx4_ready(rx_ready[4]),
    .rx4_data(rx_data[4]),
    .rx4_sop(rx_sop[4]),
    .rx4_eop(rx_eop[4]),
    .rx4_empty(rx_empty[4]),
    .rx4_tag(rx_tag[4]),
    .rx5_valid(rx_valid[5]),
    .rx5_ready(rx_ready[5]),
    .rx5_data(rx_data[5]),
    .rx5_sop(rx_sop[5]),
    .rx5_eop(rx_eop[5]),
    .rx5_empty(rx_empty[5]),
    .rx5_tag(rx_tag[5]),
    .rx6_valid(rx_valid[6]),
    .rx6_ready(rx_ready[6]),
    .rx6_data(rx_data[6]),
    .rx6_sop(rx_sop[6]),
    .rx6_eop(rx_eop[6]),
    .rx6_empty(rx_empty[6]),
    .rx6_tag(rx_tag[6]),
    .rx7_valid(rx_valid[7]),
    .rx7_ready(rx_ready[7]),
    .rx7_data(rx_data[7]),
    .rx7_sop(rx_sop[7]),
    .rx7_eop(rx_eop[7]),
    .rx7_empty(rx_empty[7]),
    .rx7_tag(rx_tag[7]),
    .tx0_valid(tx_valid[0]),
    .tx0_data(tx_data[0]),
    .tx0_sop(tx_sop[0]),
    .tx0_eop(tx_eop[0]),
    .tx0_empty(tx_empty[0]),
    .tx0_trim(tx_trim[0]),
    .tx0_tag(tx_tag[0]),
    .tx0_credit(tx_credit[0]),
    .tx1_valid(tx_valid[1]),
    .tx1_data(tx_data[1]),
    .tx1_sop(tx_sop[1]),
    .tx1_eop(tx_eop[1]),
    .tx1_empty(tx_empty[1]),
    .tx1_trim(tx_trim[1]),
    .tx1_tag(tx_tag[1]),
    .tx1_credit(tx_credit[1]),
    .tx2_valid(tx_valid[2]),
    .tx2_data(tx_data[2]),
    .tx2_sop(tx_sop[2]),
    .tx2_eop(tx_eop[2]),
    .tx2_empty(tx_empty[2]),
    .tx2_trim(tx_trim[2]),
    .tx2_tag(tx_tag[2]),
    .tx2_credit(tx_credit[2]),
    .tx3_valid(tx_valid[3]),
    .tx3_data(tx_data[3]),
    .tx3_sop(tx_sop[3]),
    .tx3_eop(tx_eop[3]),
    .tx3_empty(tx_empty[3]),
    .tx3_trim(tx_trim[3]),
    .tx3_tag(tx_tag[3]),
    .tx3_credit(tx_credit[3]),
    .tx4_valid(tx_valid[4]),
    .tx4_data(tx_data[4]),
    .tx4_sop(tx_sop[4]),
    .tx4_eop(tx_eop[4]),
    .tx4_empty(tx_empty[4]),
    .tx4_trim(tx_trim[4]),
    .tx4_tag(tx_tag[4]),
    .tx4_credit(tx_credit[4]),
    .tx5_valid(tx_valid[5]),
    .tx5_data(tx_data[5]),
    .tx5_sop(tx_sop[5]),
    .tx5_eop(tx_eop[5]),
    .tx5_empty(tx_empty[5]),
    .tx5_trim(tx_trim[5]),
    .tx5_tag(tx_tag[5]),
    .tx5_credit(tx_credit[5]),
    .tx6_valid(tx_valid[6]),
    .tx6_data(tx_data[6]),
    .tx6_sop(tx_sop[6]),
    .tx6_eop(tx_eop[6]),
    .tx6_empty(tx_empty[6]),
    .tx6_trim(tx_trim[6]),
    .tx6_tag(tx_tag[6]),
    .tx6_credit(tx_credit[6]),
    .tx7_valid(tx_valid[7]),
    .tx7_data(tx_data[7]),
    .tx7_sop(tx_sop[7]),
    .tx7_eop(tx_eop[7]),
    .tx7_empty(tx_empty[7]),
    .tx7_trim(tx_trim[7]),
    .tx7_tag(tx_tag[7]),
    .tx7_credit(tx_credit[7]),
    .gnt_valid(gnt_valid),
    .gnt_ready(gnt_ready),
    .gnt_data(gnt_data),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  logic [31:0] seed;
  logic [31:0] random_state;
  int error_count;
  string first_error;
  string phase_name;
  int phase_errors;
  string phase_first_error;
  realtime phase_deadline;
  longint core_cycle;
  longint fab_cycle;
  int unsigned next_id;

  // configuration as written
  int cfg_prescale;
  int cfg_lapse_limit;
  int cfg_quantum;
  int cfg_depth_limit;
  logic [31:0] cfg_dest_enable;

  // resets
  logic core_down;
  logic fab_down;
  longint core_fall_cycle;
  longint core_rise_cycle;
  longint fab_fall_cycle;
  longint fab_rise_cycle;
  longint fab_rise_core;

  // port cell drivers and framing
  rx_word_t drive_queue [SLICES][$];
  rx_word_t drive_word [SLICES];
  logic drive_valid [SLICES];
  logic credit_pulse [SLICES];
  int rx_gap_pct [SLICES];
  int rx_every [SLICES];
  logic frame_open [SLICES];
  logic frame_dropped [SLICES];
  logic stray_run [SLICES];
  int frame_words [SLICES];
  logic [15:0] frame_tag [SLICES];
  logic [31:0] frame_id [SLICES];
  logic frame_counted [SLICES];
  int accepted_words [SLICES];
  int freed_words [SLICES];
  int accepted_history [SLICES][8];
  int freed_history [SLICES][8];
  longint free_due [SLICES][$];
  longint walk_next [SLICES];
  logic slice_frozen [SLICES];
  logic saw_backpressure [SLICES];
  logic ready_seen [SLICES];

  // traffic generators
  logic traffic_on [SLICES];
  int traffic_voqs [SLICES][$];
  int traffic_min_words [SLICES];
  int traffic_max_words [SLICES];

  // link monitors and adapters
  logic tx_active [SLICES];
  int unsigned tx_id [SLICES];
  int tx_index [SLICES];
  int adapter_fill [SLICES];
  int adapter_space [SLICES];
  int credit_lag [SLICES];
  longint credit_due [SLICES][$];
  int double_frees [SLICES];
  longint adapter_pulses [SLICES];
  longint adapter_words [SLICES];
  int announce_left [SLICES];
  int drain_pct [SLICES];
  logic header_drop_ok [SLICES];
  int leave_bound [SLICES];
  logic window_on;
  longint window_start;
  longint window_end;
  longint window_words [SLICES];
  logic gapless_on [SLICES];
  int gapless_idle [SLICES];
  longint gapless_words [SLICES];

  // expected counters
  int expect_count [SLICES][COUNTER_KINDS];
  int sat_possible [SLICES];
  int outstanding;

  // per VOQ, indexed by slice * MAX_VOQS + voq
  cell_t cell_table [int unsigned];
  int unsigned voq_queue [LANES][$];
  grant_event_t grant_log [LANES][$];
  int depth [LANES];
  int excess [LANES];
  longint model_req [LANES];
  longint seen_req [LANES];
  int largest_req [LANES];
  logic req_exact [LANES];
  longint granted [LANES];
  longint sent_bytes [LANES];
  int balance_high [LANES];
  logic sat_touched [LANES];
  longint last_send_launch [LANES];
  logic deaf [LANES];
  logic lane_frozen [LANES];
  logic expect_send [LANES];

  // fabric
  pending_grant_t grant_queue [$];
  pending_grant_t held_grants [$];
  logic fabric_answer;
  logic fabric_hold_all;
  logic fabric_pause;
  int fabric_delay;
  int grant_chunk;
  int grant_gap_pct;
  logic filler_on;
  logic [31:0] filler_grant;
  int req_ready_pct;
  logic req_hold_low;
  logic gnt_valid_drive;
  logic [31:0] gnt_data_drive;
  logic req_ready_drive;
  longint last_request_fab;

  // latency probe
  logic probe_armed;
  logic probe_accepted;
  logic probe_done;
  logic [31:0] probe_data;
  realtime probe_accept_time;
  longint probe_first_edge;
  int probe_slice;
  int probe_voq;
  int probe_count;
  logic watch_sends;

  // request timing probe
  int request_lane;
  realtime request_accept_time;
  realtime request_seen_time;
  longint sent_at [int unsigned];
  longint accepted_at [int unsigned];
  logic final_checks;

  // errors are shown per phase, so that a failing phase does not hide the ones after it
  function automatic void fail(string message);
    error_count++;
    phase_errors++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (phase_errors == 1) begin
      phase_first_error = message;
    end
    if (phase_errors <= 40) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic logic chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic int lane_of(int slice, int voq);
    return slice * MAX_VOQS + voq;
  endfunction

  function automatic logic [15:0] tag_for_voq(int voq);
    logic [15:0] tag;
    tag = 16'(next_random());
    tag[12:8] = 5'(voq >> CLASS_BITS);
    tag[2:0] = (tag[2:0] & ~3'((1 << CLASS_BITS) - 1)) | 3'(voq & ((1 << CLASS_BITS) - 1));
    return tag;
  endfunction

  function automatic int lapse_cycles(int ticks);
    return ticks * (cfg_prescale + 2);
  endfunction

  function automatic int lapse_ticks();
    if (cfg_lapse_limit == 0) begin
      return 1;
    end
    return cfg_lapse_limit;
  endfunction

  // core reset windows, in which nothing may be accepted on the ports behind that logic
  function automatic logic core_window();
    if (core_down) begin
      return core_cycle >= core_fall_cycle + RESET_GRACE;
    end
    return core_cycle < core_rise_cycle + CLEAR_CYCLES;
  endfunction

  function automatic logic core_window_for_fab();
    if (core_down) begin
      return core_cycle >= core_fall_cycle + CORE_RESET_SEEN_BY_FAB;
    end
    return core_cycle < core_rise_cycle + CLEAR_CYCLES;
  endfunction

  function automatic logic fab_window();
    return fab_down && fab_cycle >= fab_fall_cycle + RESET_GRACE;
  endfunction

  // cell generation

  function automatic int unsigned queue_cell(int slice, int voq, int length, int empty);
    rx_word_t word;
    int unsigned id;
    logic [15:0] tag;
    id = next_id;
    next_id++;
    tag = tag_for_voq(voq);
    for (int index = 0; index < length; index++) begin
      word.data = word_data(seed, id, index);
      word.sop = (index == 0);
      word.eop = (index == length - 1);
      word.empty = 5'd0;
      if (word.eop) begin
        word.empty = 5'(empty);
      end
      // the tag is only valid with sop, so other words carry noise
      word.tag = tag;
      if (!word.sop) begin
        word.tag = 16'(next_random());
      end
      word.id = id;
      drive_queue[slice].push_back(word);
    end
    return id;
  endfunction

  function automatic int unsigned queue_random_cell(int slice, int voq);
    int length;
    length = random_range(traffic_min_words[slice], traffic_max_words[slice]);
    return queue_cell(slice, voq, length, random_range(0, 31));
  endfunction

  function automatic void queue_word(int slice, logic sop, logic eop, int empty, int voq, int unsigned id, int index);
    rx_word_t word;
    word.data = word_data(seed, id, index);
    word.sop = sop;
    word.eop = eop;
    word.empty = 5'(empty);
    word.tag = tag_for_voq(voq);
    word.id = id;
    drive_queue[slice].push_back(word);
  endfunction

  // acceptance side of the scoreboard

  // a trimmed or refused cell frees its words one an edge
  function automatic void free_later(int slice, longint first, int length);
    for (int index = 0; index < length; index++) begin
      free_due[slice].push_back(first + index);
    end
  endfunction

  function automatic int words_in_use(int slice);
    return accepted_words[slice] - freed_words[slice];
  endfunction

  // the open cell's words are freed at the edge that ends it, so rx_ready sees them three edges later
  function automatic void drop_open(int slice);
    if (frame_counted[slice]) begin
      freed_words[slice] += frame_words[slice];
    end
    frame_open[slice] = 1'b0;
    expect_count[slice][DROP_FRAMING]++;
  endfunction

  function automatic logic head_may_have_lapsed(int lane);
    if (voq_queue[lane].size() == 0) begin
      return 1'b0;
    end
    return core_cycle >= cell_table[voq_queue[lane][0]].eop_cycle + lapse_cycles(lapse_ticks() - 1);
  endfunction

  function automatic void accept_cell(int slice, int unsigned id, int length, int empty, logic [15:0] tag);
    cell_t stored;
    int voq;
    int lane;
    int size;
    int quanta;

    if (!cfg_dest_enable[tag[12:8]]) begin
      expect_count[slice][DROP_ROUTE]++;
      return;
    end

    voq = voq_of_tag(tag);
    lane = lane_of(slice, voq);
    size = cell_bytes(length, empty);
    if (depth[lane] + size > cfg_depth_limit) begin
      if (slice_frozen[slice] || lane_frozen[lane]) begin
        expect_count[slice][DROP_LIMIT]++;
        if (walk_next[slice] < core_cycle + REFUSAL_TO_FREE) begin
          walk_next[slice] = core_cycle + REFUSAL_TO_FREE;
        end
        free_later(slice, walk_next[slice], length);
        walk_next[slice] += length;
      end else begin
        fail($sformatf("slice %0d VOQ %0d: the bench cannot tell whether cell %0d meets the depth limit", slice, voq, id));
      end
      return;
    end

    stored.id = id;
    stored.slice = slice;
    stored.voq = voq;
    stored.length = length;
    stored.empty = empty;
    stored.tag = int'(tag);
    stored.size = size;
    stored.eop_cycle = core_cycle;
    stored.deadline = -1;
    if (leave_bound[slice] > 0) begin
      stored.deadline = core_cycle + leave_bound[slice];
    end

    // a trim not yet seen could come before this acceptance inside the slice
    if (head_may_have_lapsed(lane)) begin
      req_exact[lane] = 1'b0;
    end

    if (lane == request_lane && request_accept_time < 0) begin
      request_accept_time = $realtime;
    end
    if (watch_sends) begin
      accepted_at[id] = core_cycle;
    end
    cell_table[id] = stored;
    voq_queue[lane].push_back(id);
    depth[lane] += size;
    outstanding++;
    expect_count[slice][RX_CELLS]++;

    excess[lane] -= size;
    quanta = quanta_needed(excess[lane], cfg_quantum);
    excess[lane] += quanta * cfg_quantum;
    model_req[lane] += quanta * cfg_quantum;
  endfunction

  function automatic void rx_word(int slice, rx_word_t word);
    if (!frame_open[slice] && !frame_dropped[slice] && !word.sop) begin
      if (!stray_run[slice]) begin
        expect_count[slice][DROP_FRAMING]++;
        stray_run[slice] = 1'b1;
      end
      return;
    end
    stray_run[slice] = 1'b0;

    if (word.sop) begin
      if (frame_open[slice]) begin
        drop_open(slice);
      end
      frame_dropped[slice] = 1'b0;
      frame_open[slice] = 1'b1;
      frame_words[slice] = 0;
      frame_tag[slice] = word.tag;
      frame_id[slice] = word.id;
      frame_counted[slice] = cfg_dest_enable[word.tag[12:8]];
    end else if (frame_dropped[slice]) begin
      frame_dropped[slice] = !word.eop;
      return;
    end

    frame_words[slice]++;
    if (frame_counted[slice]) begin
      accepted_words[slice]++;
    end
    if ((word.sop && word.eop) || (word.empty != 0 && !word.eop) || frame_words[slice] > 8) begin
      frame_dropped[slice] = !word.eop;
      drop_open(slice);
      return;
    end

    if (word.eop) begin
      frame_open[slice] = 1'b0;
      accept_cell(slice, frame_id[slice], frame_words[slice], int'(word.empty), frame_tag[slice]);
    end
  endfunction

  // departure side of the scoreboard

  function automatic longint granted_before(int lane, longint cycle);
    longint total;
    total = 0;
    foreach (grant_log[lane][index]) begin
      if (grant_log[lane][index].cycle <= cycle) begin
        total += grant_log[lane][index].bytes;
      end
    end
    return total;
  endfunction

  function automatic void leave(int lane, cell_t stored);
    foreach (voq_queue[lane][index]) begin
      if (voq_queue[lane][index] == stored.id) begin
        voq_queue[lane].delete(index);
        break;
      end
    end
    depth[lane] -= stored.size;
    outstanding--;
  endfunction

  function automatic void count_trim(int lane, cell_t stored);
    expect_count[stored.slice][TRIMS]++;
    excess[lane] += stored.size;
  endfunction

  function automatic void check_trim(int slice, int lane, cell_t stored, longint launch);
    longint head_start;
    longint need;
    longint balance;

    if (expect_send[lane]) begin
      fail($sformatf("slice %0d VOQ %0d: cell %0d was trimmed although its VOQ holds granted credit", slice, stored.voq, stored.id));
    end

    head_start = stored.eop_cycle;
    if (last_send_launch[lane] - SELECT_TO_PIN > head_start) begin
      head_start = last_send_launch[lane] - SELECT_TO_PIN;
    end
    need = lapse_cycles(lapse_ticks() - 1);
    if (launch - SELECT_TO_PIN - head_start < need) begin
      fail($sformatf("slice %0d VOQ %0d: cell %0d trimmed %0d cycles after it could first be head, before %0d lapse ticks",
                     slice, stored.voq, stored.id, launch - SELECT_TO_PIN - head_start, lapse_ticks()));
    end

    if (!sat_touched[lane]) begin
      balance = granted_before(lane, head_start + need - GRANT_PATH_MAX) - sent_bytes[lane];
      if (balance > 0) begin
        fail($sformatf("slice %0d VOQ %0d: cell %0d trimmed with a balance of at least %0d bytes", slice, stored.voq, stored.id, balance));
      end
    end
  endfunction

  function automatic void tx_word(int slice);
    int unsigned id;
    int voq;
    int lane;
    longint launch;
    cell_t stored;
    logic found;
    logic [4:0] expect_empty;
    string what;

    if (!tx_valid[slice]) begin
      if (tx_active[slice]) begin
        fail($sformatf("slice %0d: tx_valid fell inside cell %0d after %0d words", slice, tx_id[slice], tx_index[slice]));
        tx_active[slice] = 1'b0;
      end
      return;
    end

    if (core_down || core_window()) begin
      if (core_window()) begin
        fail($sformatf("slice %0d: tx_valid while core_clk logic is in reset or clearing", slice));
      end
      tx_active[slice] = 1'b0;
      return;
    end

    adapter_words[slice]++;
    adapter_fill[slice]++;
    if (credit_lag[slice] > 0) begin
      credit_due[slice].push_back(core_cycle + credit_lag[slice]);
    end
    if (adapter_words[slice] > adapter_pulses[slice]) begin
      fail($sformatf("slice %0d: tx word %0d sent with only %0d words of link credit returned", slice, adapter_words[slice], adapter_pulses[slice]));
    end
    launch = core_cycle - 1;

    if (tx_active[slice]) begin
      id = tx_id[slice];
      stored = cell_table[id];
      if (tx_sop[slice] || tx_trim[slice]) begin
        fail($sformatf("slice %0d: sop or trim inside cell %0d at word %0d", slice, id, tx_index[slice]));
      end
      if (tx_tag[slice] != 16'(stored.tag)) begin
        fail($sformatf("slice %0d: cell %0d word %0d carries tag %h, expected %h", slice, id, tx_index[slice], tx_tag[slice], 16'(stored.tag)));
      end
      if (tx_data[slice] != word_data(seed, id, tx_index[slice])) begin
        fail($sformatf("slice %0d: cell %0d word %0d data differs (low bits %h)", slice, id, tx_index[slice], tx_data[slice][63:0]));
      end
      if (tx_eop[slice] != (tx_index[slice] == stored.length - 1)) begin
        fail($sformatf("slice %0d: cell %0d of %0d words has eop=%0d at word %0d", slice, id, stored.length, tx_eop[slice], tx_index[slice]));
      end
      expect_empty = 5'd0;
      if (tx_eop[slice]) begin
        expect_empty = 5'(stored.empty);
      end
      if (tx_empty[slice] != expect_empty) begin
        fail($sformatf("slice %0d: cell %0d word %0d empty %0d, expected %0d", slice, id, tx_index[slice], tx_empty[slice], expect_empty));
      end
      tx_index[slice]++;
      freed_words[slice]++;
      if (tx_eop[slice] || tx_index[slice] >= stored.length) begin
        tx_active[slice] = 1'b0;
        expect_count[slice][TX_CELLS]++;
        cell_table.delete(id);
      end
      return;
    end

    if (!tx_sop[slice]) begin
      fail($sformatf("slice %0d: tx word without sop outside a cell", slice));
      return;
    end

    id = tx_data[slice][31:0];
    voq = voq_of_tag(tx_tag[slice]);
    lane = lane_of(slice, voq);
    if (!cell_table.exists(id) || cell_table[id].slice != slice) begin
      fail($sformatf("slice %0d: cell %0d (tag %h) leaves but was never accepted on this slice since the last core reset", slice, id, tx_tag[slice]));
      return;
    end
    stored = cell_table[id];
    if (stored.voq != voq || tx_tag[slice] != 16'(stored.tag)) begin
      fail($sformatf("slice %0d: cell %0d leaves with tag %h, accepted with tag %h", slice, id, tx_tag[slice], 16'(stored.tag)));
      voq = stored.voq;
      lane = lane_of(slice, voq);
    end

    if (voq_queue[lane].size() == 0 || voq_queue[lane][0] != id) begin
      found = 1'b0;
      foreach (voq_queue[lane][index]) begin
        if (voq_queue[lane][index] == id) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("slice %0d VOQ %0d: cell %0d leaves a second time", slice, voq, id));
        return;
      end
      // headers that found the queue full leave nothing behind; any other overtaking is an order fault, and
      // the cells overtaken stay queued for their own departure
      if (!(header_drop_ok[slice] && tx_trim[slice])) begin
        what = "cell";
        if (tx_trim[slice]) begin
          what = "the header of cell";
        end
        fail($sformatf("slice %0d VOQ %0d: %s %0d leaves ahead of cell %0d, accepted earlier (cells of one VOQ leave in acceptance order, sent or trimmed)",
                       slice, voq, what, id, voq_queue[lane][0]));
      end
      while (header_drop_ok[slice] && tx_trim[slice] && voq_queue[lane][0] != id) begin
        cell_t dropped;
        dropped = cell_table[voq_queue[lane][0]];
        count_trim(lane, dropped);
        expect_count[slice][DROP_HEADER]++;
        leave(lane, dropped);
        free_later(slice, core_cycle, dropped.length);
        cell_table.delete(dropped.id);
      end
    end

    if (tx_data[slice] != word_data(seed, id, 0)) begin
      fail($sformatf("slice %0d: first word of cell %0d differs (low bits %h)", slice, id, tx_data[slice][63:0]));
    end
    if (stored.deadline >= 0 && launch > stored.deadline) begin
      fail($sformatf("slice %0d VOQ %0d: cell %0d left %0d cycles after acceptance, bound %0d", slice, voq, id,
                     launch - stored.eop_cycle, stored.deadline - stored.eop_cycle));
    end

    if (tx_trim[slice]) begin
      if (!tx_eop[slice] || tx_empty[slice] != 0) begin
        fail($sformatf("slice %0d: trimmed header of cell %0d has eop=%0d empty=%0d", slice, id, tx_eop[slice], tx_empty[slice]));
      end
      check_trim(slice, lane, stored, launch);
      count_trim(lane, stored);
      leave(lane, stored);
      free_later(slice, core_cycle, stored.length);
      cell_table.delete(id);
      return;
    end

    if (tx_eop[slice] || tx_empty[slice] != 0) begin
      fail($sformatf("slice %0d: first word of cell %0d has eop=%0d empty=%0d", slice, id, tx_eop[slice], tx_empty[slice]));
    end
    if (sent_bytes[lane] >= granted[lane]) begin
      fail($sformatf("slice %0d VOQ %0d: cell %0d sent with %0d bytes granted and %0d already sent", slice, voq, id,
                     granted[lane], sent_bytes[lane]));
    end
    if (adapter_pulses[slice] - adapter_words[slice] + 1 < stored.length) begin
      fail($sformatf("slice %0d: cell %0d of %0d words started with %0d words of link credit", slice, id, stored.length,
                     adapter_pulses[slice] - adapter_words[slice] + 1));
    end
    sent_bytes[lane] += stored.size;
    balance_high[lane] -= stored.size;
    last_send_launch[lane] = launch;
    if (watch_sends) begin
      sent_at[id] = core_cycle;
    end
    leave(lane, stored);
    freed_words[slice]++;
    tx_active[slice] = 1'b1;
    tx_id[slice] = id;
    tx_index[slice] = 1;
  endfunction

  // grants and requests

  function automatic void grant_accepted(logic [31:0] data);
    int slice;
    int voq;
    int lane;
    int bytes;
    grant_event_t event_entry;

    if (probe_armed && data == probe_data) begin
      probe_armed = 1'b0;
      probe_accepted = 1'b1;
      probe_accept_time = $realtime;
    end

    slice = int'(data[31:29]);
    voq = int'(data[28:21]);
    bytes = int'(data[14:0]);
    if (voq >= VOQS || bytes == 0) begin
      return;
    end
    lane = lane_of(slice, voq);
    granted[lane] += bytes;
    event_entry.cycle = core_cycle;
    event_entry.bytes = bytes;
    grant_log[lane].push_back(event_entry);

    if (balance_high[lane] + bytes > BALANCE_MAX) begin
      sat_touched[lane] = 1'b1;
      sat_possible[slice]++;
      if (voq_queue[lane].size() == 0 && core_cycle > last_send_launch[lane] + GRANT_PATH_MAX) begin
        expect_count[slice][GRANT_SAT]++;
      end
      balance_high[lane] = BALANCE_MAX;
    end else begin
      balance_high[lane] += bytes;
    end
  endfunction

  function automatic void schedule_grants(int lane, int bytes, longint due);
    pending_grant_t entry;
    int part;
    while (bytes > 0) begin
      part = bytes;
      if (bytes > grant_chunk) begin
        part = grant_chunk;
      end
      entry.due = due;
      entry.data = grant_word(lane / MAX_VOQS, lane % MAX_VOQS, part);
      if (deaf[lane] || fabric_hold_all) begin
        held_grants.push_back(entry);
      end else begin
        grant_queue.push_back(entry);
      end
      bytes -= part;
    end
  endfunction

  function automatic void request_seen(logic [31:0] data);
    int slice;
    int voq;
    int lane;
    int bytes;

    last_request_fab = fab_cycle;
    slice = int'(data[31:29]);
    voq = int'(data[28:21]);
    bytes = int'(data[15:0]);
    if (data[20:16] != 0) begin
      fail($sformatf("request %h has non-zero bits [20:16]", data));
    end
    if (voq >= VOQS) begin
      fail($sformatf("request %h names VOQ %0d of %0d", data, voq, VOQS));
      return;
    end
    lane = lane_of(slice, voq);
    if (bytes == 0 || bytes % cfg_quantum != 0) begin
      fail($sformatf("slice %0d VOQ %0d: request of %0d bytes is not a whole number of %0d-byte quanta", slice, voq, bytes, cfg_quantum));
    end
    if (lane == request_lane && request_seen_time < 0) begin
      request_seen_time = $realtime;
    end
    seen_req[lane] += bytes;
    if (bytes > largest_req[lane]) begin
      largest_req[lane] = bytes;
    end
    if (seen_req[lane] > model_req[lane]) begin
      fail($sformatf("slice %0d VOQ %0d: %0d bytes requested in all, the request rule allows %0d", slice, voq, seen_req[lane], model_req[lane]));
    end
    if (fabric_answer) begin
      schedule_grants(lane, bytes, fab_cycle + fabric_delay);
    end
  endfunction

  function automatic void release_held();
    pending_grant_t kept [$];
    int lane;
    foreach (held_grants[index]) begin
      lane = lane_of(int'(held_grants[index].data[31:29]), int'(held_grants[index].data[28:21]));
      if (deaf[lane] || fabric_hold_all) begin
        kept.push_back(held_grants[index]);
      end else begin
        grant_queue.push_back(held_grants[index]);
      end
    end
    held_grants = kept;
  endfunction

  // a sweep that meets an unrequested grant takes it into the excess, so such a VOQ is judged loosely
  function automatic void inject_grant(logic [31:0] data);
    pending_grant_t entry;
    if (core_cycle < fab_rise_core + SWEEP_CYCLES) begin
      req_exact[lane_of(int'(data[31:29]), int'(data[28:21]))] = 1'b0;
    end
    entry.due = 0;
    entry.data = data;
    grant_queue.push_back(entry);
  endfunction

  // reset bookkeeping

  function automatic void config_defaults();
    cfg_prescale = 16'h00FE;
    cfg_lapse_limit = 8;
    cfg_quantum = 352;
    cfg_depth_limit = 8192;
    cfg_dest_enable = 32'hFFFF_FFFF;
  endfunction

  function automatic void clear_lane_requests(int lane);
    model_req[lane] = 0;
    seen_req[lane] = 0;
    largest_req[lane] = 0;
    req_exact[lane] = 1'b1;
  endfunction

  function automatic void core_epoch();
    cell_table.delete();
    outstanding = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      voq_queue[lane].delete();
      grant_log[lane].delete();
      depth[lane] = 0;
      excess[lane] = 0;
      clear_lane_requests(lane);
      granted[lane] = 0;
      sent_bytes[lane] = 0;
      balance_high[lane] = 0;
      sat_touched[lane] = 1'b0;
      last_send_launch[lane] = -1000000;
      lane_frozen[lane] = 1'b0;
      expect_send[lane] = 1'b0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      frame_open[slice] = 1'b0;
      frame_dropped[slice] = 1'b0;
      stray_run[slice] = 1'b0;
      frame_words[slice] = 0;
      accepted_words[slice] = 0;
      freed_words[slice] = 0;
      for (int step = 0; step < 8; step++) begin
        accepted_history[slice][step] = 0;
        freed_history[slice][step] = 0;
      end
      free_due[slice].delete();
      walk_next[slice] = 0;
      ready_seen[slice] = 1'b0;
      tx_active[slice] = 1'b0;
      sat_possible[slice] = 0;
      for (int kind = 0; kind < COUNTER_KINDS; kind++) begin
        expect_count[slice][kind] = 0;
      end
    end
    config_defaults();
  endfunction

  // after a fab_clk reset each VOQ's excess restarts from balance less depth
  function automatic void fab_epoch();
    int quanta;
    for (int lane = 0; lane < LANES; lane++) begin
      clear_lane_requests(lane);
      if (sat_touched[lane]) begin
        excess[lane] = balance_high[lane] - depth[lane];
        req_exact[lane] = 1'b0;
      end else begin
        excess[lane] = int'(granted[lane] - sent_bytes[lane]) - depth[lane];
      end
      if (voq_queue[lane].size() != 0) begin
        // a VOQ with credit can send its cells before the sweep reaches it
        if (granted[lane] > sent_bytes[lane]) begin
          req_exact[lane] = 1'b0;
        end
        quanta = quanta_needed(excess[lane], cfg_quantum);
        excess[lane] += quanta * cfg_quantum;
        model_req[lane] += quanta * cfg_quantum;
      end
    end
  endfunction

  // clocks

  initial begin : core_clock_gen
    int high_ps;
    int low_ps;
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.909;
    end
    high_ps = int'(core_period_ns * 1000.0) / 2;
    low_ps = int'(core_period_ns * 1000.0) - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0);
      core_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin : fab_clock_gen
    logic [31:0] phase_seed;
    fab_clk = 1'b0;
    fab_period_ns = 1.25;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.1 + 0.037 * real'(phase_seed % 17));
    forever begin
      #(fab_period_ns / 2.0);
      fab_clk = 1'b1;
      #(fab_period_ns / 2.0);
      fab_clk = 1'b0;
    end
  end

  // core_clk side: drivers, monitors, adapters

  always @(posedge core_clk) begin
    logic window;
    logic pulse;
    int free_seen;
    core_cycle = core_cycle + 1;
    window = core_window();

    if (probe_accepted && probe_first_edge < 0 && $realtime > probe_accept_time) begin
      probe_first_edge = core_cycle;
    end
    if (probe_first_edge >= 0 && !probe_done && tx_valid[probe_slice] && tx_sop[probe_slice]
        && voq_of_tag(tx_tag[probe_slice]) == probe_voq) begin
      probe_count = int'(core_cycle - 1 - probe_first_edge);
      probe_done = 1'b1;
    end

    if (!core_down && core_cycle > 16 && scan_out != 16'h0000) begin
      fail($sformatf("scan_out is %h with scan_en low", scan_out));
    end

    for (int slice = 0; slice < SLICES; slice++) begin
      free_seen = BUFFER_WORDS - accepted_history[slice][(core_cycle + 8 - ACCEPT_TO_READY) % 8]
                  + freed_history[slice][(core_cycle + 8 - FREE_TO_READY) % 8];

      // port cells accepted in this cycle
      if (rx_valid[slice] && rx_ready[slice]) begin
        if (window) begin
          fail($sformatf("slice %0d accepted a word on rx while core_clk logic is in reset or clearing", slice));
        end else if (!core_down) begin
          rx_word(slice, drive_word[slice]);
        end
      end
      if (window && rx_ready[slice]) begin
        fail($sformatf("slice %0d: rx_ready high while core_clk logic is in reset or clearing", slice));
      end
      if (!core_down && rx_ready[slice]) begin
        ready_seen[slice] = 1'b1;
      end
      if (!window && !core_down && ready_seen[slice] && !rx_ready[slice]) begin
        saw_backpressure[slice] = 1'b1;
        if (free_seen > READY_RESERVE) begin
          fail($sformatf("slice %0d: rx_ready low with %0d buffer words free by the count of Port cells (rx), reserve %0d",
                         slice, free_seen, READY_RESERVE));
        end
      end
      // with nothing leaving, the free count is exact, so rx_ready must also stay high above the reserve
      if (slice_frozen[slice] && !window && !core_down && ready_seen[slice] && rx_ready[slice]
          && free_seen <= READY_RESERVE) begin
        fail($sformatf("slice %0d: rx_ready high with %0d buffer words free, reserve %0d", slice, free_seen, READY_RESERVE));
      end
      if (slice_frozen[slice] && words_in_use(slice) > BUFFER_WORDS) begin
        fail($sformatf("slice %0d: %0d words accepted into a buffer of %0d with nothing leaving", slice, words_in_use(slice), BUFFER_WORDS));
      end

      // traffic
      if (traffic_on[slice] && !core_down && drive_queue[slice].size() < 16 && traffic_voqs[slice].size() != 0) begin
        void'(queue_random_cell(slice, traffic_voqs[slice][random_range(0, traffic_voqs[slice].size() - 1)]));
      end

      // next word on rx
      if (core_down) begin
        drive_queue[slice].delete();
        drive_valid[slice] = 1'b0;
      end else if (!rx_valid[slice] || rx_ready[slice]) begin
        if (drive_queue[slice].size() != 0 && core_cycle % rx_every[slice] == 0 && !chance(rx_gap_pct[slice])) begin
          drive_word[slice] = drive_queue[slice].pop_front();
          drive_valid[slice] = 1'b1;
        end else begin
          drive_valid[slice] = 1'b0;
        end
      end

      // fabric link
      tx_word(slice);
      for (int index = free_due[slice].size() - 1; index >= 0; index--) begin
        if (free_due[slice][index] <= core_cycle) begin
          freed_words[slice]++;
          free_due[slice].delete(index);
        end
      end
      if (freed_words[slice] - freed_history[slice][(core_cycle + 7) % 8] >= 2
          && words_in_use(slice) >= BUFFER_WORDS - 8) begin
        double_frees[slice]++;
      end
      accepted_history[slice][core_cycle % 8] = accepted_words[slice];
      freed_history[slice][core_cycle % 8] = freed_words[slice];
      if (window_on && core_cycle > window_start && core_cycle <= window_end && tx_valid[slice]) begin
        window_words[slice]++;
      end
      if (gapless_on[slice]) begin
        if (tx_valid[slice]) begin
          gapless_words[slice]++;
        end else begin
          gapless_idle[slice]++;
        end
      end

      // link adapter, reset with the core
      pulse = 1'b0;
      if (core_down) begin
        adapter_fill[slice] = 0;
        adapter_pulses[slice] = 0;
        adapter_words[slice] = 0;
        announce_left[slice] = adapter_space[slice];
        credit_due[slice].delete();
      end else if (announce_left[slice] > 0) begin
        // a pulse before the slice leaves reset is lost, so the space is announced once rx_ready has risen
        if (ready_seen[slice]) begin
          announce_left[slice]--;
          pulse = 1'b1;
        end
      end else if (credit_lag[slice] > 0) begin
        // each word is freed a fixed time after the adapter takes it
        if (credit_due[slice].size() != 0 && credit_due[slice][0] <= core_cycle) begin
          void'(credit_due[slice].pop_front());
          adapter_fill[slice]--;
          pulse = 1'b1;
        end
      end else if (adapter_fill[slice] > 0 && chance(drain_pct[slice])) begin
        adapter_fill[slice]--;
        pulse = 1'b1;
      end
      if (pulse) begin
        adapter_pulses[slice]++;
      end
      credit_pulse[slice] = pulse;
    end
  end

  always @(posedge core_clk) begin
    #(DRIVE_SKEW);
    for (int slice = 0; slice < SLICES; slice++) begin
      rx_valid[slice] = drive_valid[slice];
      rx_data[slice] = drive_word[slice].data;
      rx_sop[slice] = drive_word[slice].sop;
      rx_eop[slice] = drive_word[slice].eop;
      rx_empty[slice] = drive_word[slice].empty;
      rx_tag[slice] = drive_word[slice].tag;
      tx_credit[slice] = credit_pulse[slice];
    end
  end

  // fab_clk side: fabric model, grant and request ports

  always @(posedge fab_clk) begin
    logic fab_in_reset;
    logic core_in_reset;
    string domain;
    logic accepted;
    pending_grant_t entry;

    fab_cycle = fab_cycle + 1;
    fab_in_reset = fab_window();
    core_in_reset = core_window_for_fab();
    domain = "core_clk";
    if (fab_in_reset) begin
      domain = "fab_clk";
    end

    accepted = gnt_valid && gnt_ready;
    if (accepted) begin
      if (fab_in_reset || core_in_reset) begin
        fail($sformatf("grant %h accepted while %s logic is in reset", gnt_data, domain));
      end else if (!core_down) begin
        grant_accepted(gnt_data);
      end
    end

    if (req_valid && req_ready) begin
      if (fab_in_reset || core_in_reset) begin
        fail($sformatf("request %h sent while %s logic is in reset", req_data, domain));
      end else if (!core_down && !fab_down) begin
        request_seen(req_data);
      end
    end

    if (fab_in_reset || core_in_reset) begin
      if (gnt_ready) begin
        fail("gnt_ready high while the logic behind it is in reset");
      end
      if (req_valid) begin
        fail("req_valid high while the logic behind it is in reset");
      end
    end
    if (fab_in_reset && (!ahb_hreadyout || ahb_hresp)) begin
      fail($sformatf("ahb_hreadyout=%0d ahb_hresp=%0d while fab_clk logic is in reset", ahb_hreadyout, ahb_hresp));
    end

    // next grant; a presented grant stays until it is taken
    if (!gnt_valid || accepted) begin
      if (fabric_pause || chance(grant_gap_pct)) begin
        gnt_valid_drive = 1'b0;
      end else if (grant_queue.size() != 0 && grant_queue[0].due <= fab_cycle) begin
        entry = grant_queue.pop_front();
        gnt_valid_drive = 1'b1;
        gnt_data_drive = entry.data;
      end else if (filler_on) begin
        gnt_valid_drive = 1'b1;
        gnt_data_drive = filler_grant;
      end else begin
        gnt_valid_drive = 1'b0;
      end
    end

    req_ready_drive = !req_hold_low && chance(req_ready_pct);
  end

  always @(posedge fab_clk) begin
    #(DRIVE_SKEW);
    gnt_valid = gnt_valid_drive;
    gnt_data = gnt_data_drive;
    req_ready = req_ready_drive;
  end

  initial begin : watchdog
    phase_deadline = WATCHDOG_NS;
    forever begin
      #(1000.0);
      if ($realtime > phase_deadline) begin
        fail($sformatf("watchdog: run %s, phase %s still going %0.0f ns after it began", test_name, phase_name, WATCHDOG_NS));
        finish_run();
      end
    end
  end

  // waits

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fab_cycles(int count);
    repeat (count) @(posedge fab_clk);
  endtask

  // AHB-Lite master, one transfer at a time

  task automatic ahb_transfer(input logic [11:0] address, input logic write, input logic [31:0] write_data,
                              input logic [2:0] size, output logic response, output logic [31:0] read_data);
    int waited;
    logic error_first;
    @(posedge fab_clk);
    #(DRIVE_SKEW);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = size;

    waited = 0;
    do begin
      @(posedge fab_clk);
      waited++;
    end while (!ahb_hreadyout && waited < 400);
    #(DRIVE_SKEW);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;

    error_first = 1'b0;
    waited = 0;
    forever begin
      @(posedge fab_clk);
      if (ahb_hreadyout || waited >= 400) begin
        break;
      end
      if (ahb_hresp) begin
        error_first = 1'b1;
      end
      waited++;
    end
    if (waited >= 400) begin
      fail($sformatf("AHB transfer to %h never ended", address));
    end
    response = ahb_hresp;
    read_data = ahb_hrdata;
    if (response && !error_first) begin
      fail($sformatf("AHB ERROR at %h without its first cycle with ahb_hreadyout low", address));
    end
    if (!response && error_first) begin
      fail($sformatf("AHB transfer at %h began an ERROR response and ended OKAY", address));
    end
  endtask

  // reads back to back, each address phase in the last cycle of the data phase before it
  task automatic ahb_read_burst(input logic [11:0] addresses [$], output logic [31:0] values [$], output logic errors [$]);
    int waited;
    values.delete();
    errors.delete();
    @(posedge fab_clk);
    #(DRIVE_SKEW);
    ahb_hsel = 1'b1;
    ahb_haddr = addresses[0];
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    waited = 0;
    do begin
      @(posedge fab_clk);
      waited++;
    end while (!ahb_hreadyout && waited < 400);

    foreach (addresses[index]) begin
      #(DRIVE_SKEW);
      if (index + 1 < addresses.size()) begin
        ahb_haddr = addresses[index + 1];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
      end
      waited = 0;
      do begin
        @(posedge fab_clk);
        waited++;
      end while (!ahb_hreadyout && waited < 400);
      if (waited >= 400) begin
        fail($sformatf("AHB read of %h never ended", addresses[index]));
      end
      values.push_back(ahb_hrdata);
      errors.push_back(ahb_hresp);
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic response;
    ahb_transfer(address, 1'b0, 32'h0, 3'd2, response, value);
    if (response) begin
      fail($sformatf("read of register %h ended with ERROR", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic response;
    logic [31:0] ignored;
    ahb_transfer(address, 1'b1, value, 3'd2, response, ignored);
    if (response) begin
      fail($sformatf("write of register %h ended with ERROR", address));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  task automatic expect_error(input logic [11:0] address, input logic write, input logic [2:0] size, input string why);
    logic response;
    logic [31:0] ignored;
    ahb_transfer(address, write, 32'hFFFF_FFFF, size, response, ignored);
    if (!response && write) begin
      fail($sformatf("%s write at %h size %0d ended OKAY, expected ERROR", why, address, size));
    end else if (!response) begin
      fail($sformatf("%s read at %h size %0d ended OKAY, expected ERROR", why, address, size));
    end
  endtask

  // configuration writes land on the shadow after the register has taken them
  task automatic configure(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] stored;
    reg_write(address, value);
    reg_read(address, stored);
    if (stored != value) begin
      fail($sformatf("register %h reads %h after %h was written", address, stored, value));
    end
    case (address)
      ADDR_LAPSE_PRESCALE: cfg_prescale = int'(value[15:0]);
      ADDR_LAPSE_LIMIT: cfg_lapse_limit = int'(value[6:0]);
      ADDR_QUANTUM: begin
        cfg_quantum = int'(value[13:0]);
        if (cfg_quantum < QUANTUM_MIN) begin
          cfg_quantum = QUANTUM_MIN;
        end
      end
      ADDR_DEPTH_LIMIT: cfg_depth_limit = int'(value[13:0]);
      ADDR_DEST_ENABLE: cfg_dest_enable = value;
      default: ;
    endcase
    core_cycles(CONFIG_SETTLE);
  endtask

  // resets

  // the bench's own view of a reset changes with the pin, after the edge, so that the monitors at that edge
  // still see the cycle before
  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #(DRIVE_SKEW);
    core_rst_n = 1'b0;
    core_down = 1'b1;
    core_fall_cycle = core_cycle;
    grant_queue.delete();
    held_grants.delete();
    core_cycles(cycles);
    #(DRIVE_SKEW);
    core_rst_n = 1'b1;
    core_epoch();
    core_down = 1'b0;
    core_rise_cycle = core_cycle;
  endtask

  task automatic fab_reset_pulse(int cycles);
    @(posedge fab_clk);
    #(DRIVE_SKEW);
    fab_rst_n = 1'b0;
    fab_down = 1'b1;
    fab_fall_cycle = fab_cycle;
    grant_queue.delete();
    held_grants.delete();
    fab_cycles(cycles);
    #(DRIVE_SKEW);
    fab_rst_n = 1'b1;
    fab_epoch();
    fab_down = 1'b0;
    fab_rise_cycle = fab_cycle;
    fab_rise_core = core_cycle;
  endtask

  task automatic wait_ready(input string when);
    int waited;
    logic all_ready;
    waited = 0;
    do begin
      @(posedge core_clk);
      all_ready = 1'b1;
      for (int slice = 0; slice < SLICES; slice++) begin
        all_ready &= rx_ready[slice];
      end
      waited++;
    end while (!all_ready && waited < 4 * CLEAR_CYCLES);
    if (!all_ready) begin
      fail($sformatf("rx_ready of every slice not high %0d cycles after %s", waited, when));
    end
  endtask

  task automatic wait_status_ready(input string when);
    logic response;
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      ahb_transfer(ADDR_STATUS, 1'b0, 32'h0, 3'd2, response, value);
      tries++;
    end while ((response || !value[0]) && tries < 100);
    if (response || !value[0]) begin
      fail($sformatf("STATUS.READY not read as 1 after %s", when));
    end
  endtask

  task automatic start_up();
    logic [31:0] value;
    fab_cycles(RESET_CYCLES);
    core_cycles(RESET_CYCLES);
    @(posedge fab_clk);
    #(DRIVE_SKEW);
    fab_rst_n = 1'b1;
    fab_down = 1'b0;
    fab_rise_cycle = fab_cycle;
    fab_rise_core = core_cycle;
    @(posedge core_clk);
    #(DRIVE_SKEW);
    core_rst_n = 1'b1;
    core_epoch();
    core_down = 1'b0;
    core_rise_cycle = core_cycle;
    wait_ready("the first reset");
    wait_status_ready("the first reset");

    reg_read(ADDR_PARAMS, value);
    if (int'(value[8:0]) != VOQS) begin
      fail($sformatf("PARAMS reads %h, VOQS %0d, the block is built with %0d", value, value[8:0], VOQS));
    end
    if (value[19:16] != 4'd8) begin
      fail($sformatf("PARAMS reads %h, expected 8 slices", value));
    end
  endtask

  // traffic control

  task automatic pick_voqs(int slice, int count);
    int voq;
    logic taken;
    traffic_voqs[slice].delete();
    while (traffic_voqs[slice].size() < count) begin
      voq = random_range(0, VOQS - 1);
      taken = 1'b0;
      foreach (traffic_voqs[slice][index]) begin
        taken |= (traffic_voqs[slice][index] == voq);
      end
      if (!taken) begin
        traffic_voqs[slice].push_back(voq);
      end
    end
  endtask

  task automatic stop_traffic();
    for (int slice = 0; slice < SLICES; slice++) begin
      traffic_on[slice] = 1'b0;
    end
  endtask

  function automatic logic quiet();
    if (outstanding != 0) begin
      return 1'b0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (drive_queue[slice].size() != 0 || rx_valid[slice] || frame_open[slice] || tx_active[slice]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic report_left();
    int shown;
    shown = 0;
    for (int lane = 0; lane < LANES && shown < 8; lane++) begin
      if (voq_queue[lane].size() != 0) begin
        fail($sformatf("slice %0d VOQ %0d: %0d cells never left, the first accepted at cycle %0d",
                       lane / MAX_VOQS, lane % MAX_VOQS, voq_queue[lane].size(), cell_table[voq_queue[lane][0]].eop_cycle));
        shown++;
      end
    end
  endtask

  task automatic wait_drained(int limit, input string when);
    int waited;
    waited = 0;
    while (!quiet() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!quiet()) begin
      fail($sformatf("%0d cells still held %0d cycles after %s", outstanding, limit, when));
      report_left();
    end
    core_cycles(16);
  endtask

  // final checks

  task automatic check_counters(input string when);
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    logic errors [$];
    logic [31:0] value;
    int low;
    int high;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int kind = 0; kind < COUNTER_KINDS; kind++) begin
        addresses.push_back(ADDR_COUNTERS + 12'(32 * slice + 4 * kind));
      end
    end
    ahb_read_burst(addresses, values, errors);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int kind = 0; kind < COUNTER_KINDS; kind++) begin
        value = values[COUNTER_KINDS * slice + kind];
        if (errors[COUNTER_KINDS * slice + kind]) begin
          fail($sformatf("%s: read of slice %0d %s ended with ERROR", when, slice, counter_name(kind)));
        end
        low = expect_count[slice][kind];
        high = low;
        if (kind == GRANT_SAT) begin
          high = sat_possible[slice];
        end
        if (int'(value) < low || int'(value) > high) begin
          if (low == high) begin
            fail($sformatf("%s: slice %0d %s reads %0d, expected %0d", when, slice, counter_name(kind), value, low));
          end else begin
            fail($sformatf("%s: slice %0d %s reads %0d, expected %0d to %0d", when, slice, counter_name(kind), value, low, high));
          end
        end
      end
    end
  endtask

  task automatic check_requests(input string when);
    int shown;
    int waited;
    req_hold_low = 1'b0;
    req_ready_pct = 100;
    waited = 0;
    while ((fab_cycle < last_request_fab + 64 || grant_queue.size() != 0) && waited < 4000) begin
      @(posedge fab_clk);
      waited++;
    end
    shown = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (req_exact[lane] && seen_req[lane] != model_req[lane] && shown < 8) begin
        fail($sformatf("%s: slice %0d VOQ %0d requested %0d bytes, the request rule gives %0d", when,
                       lane / MAX_VOQS, lane % MAX_VOQS, seen_req[lane], model_req[lane]));
        shown++;
      end
    end
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, the first: %s", error_count, first_error);
    end
    $finish(0);
  endtask

  // tasks shared by the runs

  task automatic wait_lane_empty(int lane, int limit, input string what);
    int waited;
    waited = 0;
    while ((voq_queue[lane].size() != 0 || tx_active[lane / MAX_VOQS]) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (voq_queue[lane].size() != 0) begin
      fail($sformatf("slice %0d VOQ %0d: %s still holds %0d cells after %0d cycles", lane / MAX_VOQS, lane % MAX_VOQS,
                     what, voq_queue[lane].size(), limit));
    end
  endtask

  task automatic wait_senders_idle(int limit, input string what);
    int waited;
    logic busy;
    waited = 0;
    do begin
      @(posedge core_clk);
      busy = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        busy |= drive_queue[slice].size() != 0 || rx_valid[slice];
      end
      waited++;
    end while (busy && waited < limit);
    if (busy) begin
      fail($sformatf("%s still not taken after %0d cycles", what, limit));
    end
  endtask

  task automatic set_deaf(int slice, int voq, logic value);
    deaf[lane_of(slice, voq)] = value;
  endtask

  task automatic start_gapless(int slice);
    gapless_words[slice] = 0;
    gapless_idle[slice] = 0;
    gapless_on[slice] = 1'b1;
  endtask

  task automatic end_gapless(int slice, input string what);
    gapless_on[slice] = 1'b0;
    if (gapless_words[slice] == 0) begin
      fail($sformatf("slice %0d: no words sent while checking %s", slice, what));
    end else if (gapless_idle[slice] != 0) begin
      fail($sformatf("slice %0d: %0d idle cycles among %0d words of %s, expected one word in every cycle", slice,
                     gapless_idle[slice], gapless_words[slice], what));
    end
    $display("slice %0d, %s: %0d words, %0d idle cycles", slice, what, gapless_words[slice], gapless_idle[slice]);
  endtask

  function automatic int slice_backlog(int slice);
    int total;
    total = 0;
    for (int voq = 0; voq < MAX_VOQS; voq++) begin
      if (!deaf[lane_of(slice, voq)]) begin
        total += voq_queue[lane_of(slice, voq)].size();
      end
    end
    return total;
  endfunction

  // runs until the backlog of each slice is gone, then judges the words that slice sent
  task automatic gapless_until_empty(int limit, input string what [SLICES]);
    int waited;
    logic busy;
    for (int slice = 0; slice < SLICES; slice++) begin
      start_gapless(slice);
    end
    waited = 0;
    do begin
      busy = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (!gapless_on[slice]) begin
          continue;
        end
        if ((slice_backlog(slice) != 0 || tx_active[slice] || drive_queue[slice].size() != 0) && waited < limit) begin
          busy = 1'b1;
        end else begin
          // idle cycles counted after the last word are not gaps
          if (gapless_idle[slice] > 0) begin
            gapless_idle[slice]--;
          end
          end_gapless(slice, what[slice]);
        end
      end
      if (busy) begin
        @(posedge core_clk);
        waited++;
      end
    end while (busy);
  endtask

  task automatic wait_links_quiet(int cycles);
    int waited;
    logic sending;
    waited = 0;
    while (waited < cycles) begin
      @(posedge core_clk);
      sending = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        sending |= tx_valid[slice];
      end
      waited++;
      if (sending) begin
        waited = 0;
      end
    end
  endtask

  // once every link has been quiet, whatever a slice with a full header side queue still holds had its header
  // dropped
  function automatic void forget_dropped_headers(int slice, int expected);
    int lane;
    for (int voq = 0; voq < MAX_VOQS; voq++) begin
      lane = lane_of(slice, voq);
      while (voq_queue[lane].size() != 0) begin
        cell_t dropped;
        dropped = cell_table[voq_queue[lane][0]];
        count_trim(lane, dropped);
        expect_count[slice][DROP_HEADER]++;
        leave(lane, dropped);
        free_later(slice, core_cycle, dropped.length);
        cell_table.delete(dropped.id);
      end
    end
    if (expect_count[slice][DROP_HEADER] != expected) begin
      fail($sformatf("slice %0d: %0d trimmed cells left no header, expected %0d", slice, expect_count[slice][DROP_HEADER], expected));
    end
  endfunction

  // sustained traffic on every slice; the power workload

  task automatic test_workload();
    real rate;
    real slowest;
    configure(ADDR_QUANTUM, 1024);
    fabric_delay = 2;
    for (int slice = 0; slice < SLICES; slice++) begin
      pick_voqs(slice, 32);
      traffic_min_words[slice] = 2;
      traffic_max_words[slice] = 8;
      traffic_on[slice] = 1'b1;
    end

    // requests wait for the sweep that follows the first fab_clk reset, so steady state comes late
    window_start = core_cycle + 800;
    window_end = window_start + 600;
    window_on = 1'b1;
    while (core_cycle < window_end + 1) begin
      @(posedge core_clk);
    end
    window_on = 1'b0;
    stop_traffic();

    slowest = 1.0e9;
    for (int slice = 0; slice < SLICES; slice++) begin
      rate = real'(window_words[slice]) * 256.0 / (real'(window_end - window_start) * core_period_ns);
      $display("slice %0d: %0d words in %0d cycles, %0.2f Gb/s", slice, window_words[slice], window_end - window_start, rate);
      if (rate < slowest) begin
        slowest = rate;
      end
    end
    $display("FIGURE slice_gbps_min %0.2f", slowest);

    wait_drained(4000, "the workload");
    check_requests("workload");
    check_counters("workload");
  endtask

  // selection-to-pin latency without contention

  task automatic test_latency();
    int worst;
    int latency;
    int voq;
    int pin_latency;
    logic [31:0] value;
    int bench_min [SLICES];
    int bench_max [SLICES];
    int unsigned id;
    int waited;

    configure(ADDR_LAPSE_PRESCALE, 14);
    configure(ADDR_LAPSE_LIMIT, 16);
    fabric_answer = 1'b0;
    reg_expect(ADDR_LATENCY_MAX, 32'h0, 32'hFFFF_FFFF);

    worst = -1;
    for (int slice = 0; slice < SLICES; slice++) begin
      bench_min[slice] = 1000;
      bench_max[slice] = -1;
    end

    for (int round = 0; round < 2; round++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        voq = (round * 40 + slice * 4 + 1) % VOQS;
        void'(queue_cell(slice, voq, 2, 0));
        core_cycles(20);
        fab_cycles(random_range(0, 3));

        probe_slice = slice;
        probe_voq = voq;
        probe_data = grant_word(slice, voq, 704);
        probe_done = 1'b0;
        probe_accepted = 1'b0;
        probe_first_edge = -1;
        probe_armed = 1'b1;
        inject_grant(probe_data);

        waited = 0;
        while (!probe_done && waited < 300) begin
          @(posedge core_clk);
          waited++;
        end
        if (!probe_done) begin
          fail($sformatf("slice %0d VOQ %0d: no first word within 300 cycles of its grant", slice, voq));
        end else begin
          latency = probe_count - GRANT_TO_SELECT[slice];
          $display("slice %0d: %0d core_clk edges from the grant to the first word, latency %0d", slice, probe_count, latency);
          if (latency > LATENCY_BOUND) begin
            fail($sformatf("slice %0d VOQ %0d: selection-to-pin latency %0d cycles, bound %0d", slice, voq, latency, LATENCY_BOUND));
          end else if (latency < SELECT_TO_PIN || latency > SELECT_TO_PIN + CROSSING_JITTER) begin
            fail($sformatf("slice %0d VOQ %0d: %0d core_clk edges from the grant to the first word, expected %0d or %0d",
                           slice, voq, probe_count, GRANT_TO_SELECT[slice] + SELECT_TO_PIN,
                           GRANT_TO_SELECT[slice] + SELECT_TO_PIN + CROSSING_JITTER));
          end
          if (latency > worst) begin
            worst = latency;
          end
          if (latency < bench_min[slice]) begin
            bench_min[slice] = latency;
          end
          if (latency > bench_max[slice]) begin
            bench_max[slice] = latency;
          end
        end
        wait_drained(200, "a latency sample");
      end
    end
    $display("FIGURE select_latency_cycles %0d", worst);

    // the slices' own measurement, which the crossing does not affect
    reg_read(ADDR_LATENCY_MAX, value);
    for (int slice = 0; slice < SLICES; slice++) begin
      pin_latency = int'(value[4*slice +: 4]);
      if (pin_latency > LATENCY_BOUND) begin
        fail($sformatf("LATENCY_MAX of slice %0d reads %0d, bound %0d", slice, pin_latency, LATENCY_BOUND));
      end else if (pin_latency != SELECT_TO_PIN) begin
        fail($sformatf("LATENCY_MAX of slice %0d reads %0d, expected %0d", slice, pin_latency, SELECT_TO_PIN));
      end
      if (bench_max[slice] >= 0 && (bench_min[slice] < pin_latency || bench_max[slice] > pin_latency + CROSSING_JITTER)) begin
        fail($sformatf("LATENCY_MAX of slice %0d reads %0d, the bench measured %0d to %0d", slice, pin_latency,
                       bench_min[slice], bench_max[slice]));
      end
    end
    reg_write(ADDR_LATENCY_MAX, 32'h1234_5678);
    reg_expect(ADDR_LATENCY_MAX, 32'h0, 32'hFFFF_FFFF);

    // a lapse trim on an idle link
    leave_bound[0] = ACCEPT_SLACK + lapse_cycles(lapse_ticks()) + LAPSE_SCAN_CYCLES + 4 + LATENCY_BOUND;
    id = queue_cell(0, 120 % VOQS, 3, 7);
    wait_drained(leave_bound[0] + 200, "the lapse trim");
    leave_bound[0] = 0;
    if (expect_count[0][TRIMS] != 1) begin
      fail($sformatf("slice 0: cell %0d on a VOQ without credit was not trimmed", id));
    end

    check_requests("latency");
    check_counters("latency");
  endtask

  // core_clk reset alone in mid-traffic

  task automatic test_core_reset();
    logic [31:0] value;
    logic response;
    int first_voq;

    configure(ADDR_QUANTUM, 1024);
    configure(ADDR_LAPSE_LIMIT, 20);
    fabric_delay = 4;
    for (int slice = 0; slice < SLICES; slice++) begin
      pick_voqs(slice, 8);
      traffic_on[slice] = 1'b1;
    end
    core_cycles(450);

    // only the grant offered during the reset reaches a slice before LATENCY_MAX is read
    fabric_pause = 1'b1;
    fabric_hold_all = 1'b1;
    fab_cycles(20);
    first_voq = traffic_voqs[0][0];
    fork
      core_reset_pulse(RESET_CYCLES);
      begin
        core_cycles(2);
        inject_grant(grant_word(0, first_voq, 704));
        fabric_pause = 1'b0;
        // a read that is already waiting for the core when its reset takes hold may end either way, but it
        // must end
        ahb_transfer(ADDR_ID, 1'b0, 32'h0, 3'd2, response, value);
        if (!response && value != ID_VALUE) begin
          fail($sformatf("a read of ID across the start of a core_clk reset returns %h", value));
        end
        core_cycles(RESET_GRACE);
        expect_error(ADDR_ID, 1'b0, 3'd2, "a transfer while core_clk logic is in reset");
      end
    join
    expect_error(ADDR_ID, 1'b0, 3'd2, "a transfer while core_clk logic is clearing");

    wait_status_ready("the core_clk reset");
    reg_expect(ADDR_QUANTUM, 32'd352, 32'h3FFF);
    reg_expect(ADDR_LAPSE_LIMIT, 32'd8, 32'h7F);
    reg_read(ADDR_LATENCY_MAX, value);
    if ((value & 32'hFFFF_FFF0) != 0 || (value[3:0] != 0 && value[3:0] != 4'(SELECT_TO_PIN))) begin
      fail($sformatf("LATENCY_MAX reads %h after a core_clk reset with one cell sent since", value));
    end

    fabric_hold_all = 1'b0;
    release_held();
    core_cycles(300);
    stop_traffic();
    wait_drained(4000, "the core_clk reset");
    check_requests("core reset");
    check_counters("core reset");
  endtask

  // fab_clk reset alone in mid-traffic

  task automatic test_fab_reset();
    int empty_voq;
    int grant_voq;
    logic response;
    logic [31:0] value;
    int waited;
    int owed_voqs [SLICES][$];
    logic taken;

    configure(ADDR_LAPSE_PRESCALE, 62);
    configure(ADDR_LAPSE_LIMIT, 127);
    configure(ADDR_QUANTUM, 704);
    fabric_delay = 4;
    for (int slice = 0; slice < SLICES; slice++) begin
      pick_voqs(slice, 8);
      traffic_on[slice] = 1'b1;
    end
    grant_voq = (traffic_voqs[5][0] + 1) % VOQS;

    // One cell on every VOQ v of slice s with v % 8 equal to s or s + 4, so that every VOQ number holds
    // requested credit on two slices when the reset flushes it. The fabric keeps their grants back until the
    // sweep is over, so each must request again.
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int voq = 0; voq < VOQS; voq++) begin
        taken = (slice == 5 && voq == grant_voq);
        foreach (traffic_voqs[slice][index]) begin
          taken |= (traffic_voqs[slice][index] == voq);
        end
        if (!taken && (voq % 8 == slice || voq % 8 == (slice + 4) % 8)) begin
          owed_voqs[slice].push_back(voq);
          set_deaf(slice, voq, 1'b1);
          void'(queue_cell(slice, voq, 2, 0));
        end
      end
    end
    core_cycles(350);

    // no request leaves and every grant has landed before the reset
    req_hold_low = 1'b1;
    waited = 0;
    while (grant_queue.size() != 0 && waited < 1000) begin
      @(posedge fab_clk);
      waited++;
    end
    fab_cycles(40);

    // an empty VOQ with a request outstanding
    empty_voq = 0;
    for (int voq = 0; voq < VOQS; voq++) begin
      logic used;
      used = 1'b0;
      foreach (traffic_voqs[3][index]) begin
        used |= (traffic_voqs[3][index] == voq);
      end
      if (!used && !deaf[lane_of(3, voq)]) begin
        empty_voq = voq;
        break;
      end
    end
    inject_grant(grant_word(3, empty_voq, 64));
    fab_cycles(60);
    void'(queue_cell(3, empty_voq, 2, 0));
    core_cycles(8);
    wait_lane_empty(lane_of(3, empty_voq), 400, "the VOQ with a request outstanding");
    fab_cycles(40);

    fork
      fab_reset_pulse(RESET_CYCLES);
      begin
        fab_cycles(2);
        inject_grant(grant_word(5, grant_voq, 500));
        fab_cycles(RESET_GRACE);
        ahb_transfer(ADDR_ID, 1'b0, 32'h0, 3'd2, response, value);
        if (response) begin
          fail("an AHB transfer during a fab_clk reset ended with ERROR");
        end
      end
    join
    // a zero-wait OKAY means the slave was still in reset and took no transfer
    ahb_transfer(ADDR_QUANTUM, 1'b0, 32'h0, 3'd2, response, value);
    if (response) begin
      fail("the first AHB read after a fab_clk reset ended with ERROR");
    end
    fab_cycles(4);
    reg_expect(ADDR_QUANTUM, 32'd704, 32'h3FFF);
    req_hold_low = 1'b0;

    void'(queue_cell(3, empty_voq, 2, 0));
    core_cycles(300);
    stop_traffic();
    while (core_cycle < fab_rise_core + SWEEP_CYCLES) begin
      @(posedge core_clk);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      foreach (owed_voqs[slice][index]) begin
        set_deaf(slice, owed_voqs[slice][index], 1'b0);
      end
    end
    release_held();
    wait_drained(3000, "the fab_clk reset");
    for (int slice = 0; slice < SLICES; slice++) begin
      if (expect_count[slice][TRIMS] != 0) begin
        fail($sformatf("slice %0d: %0d cells trimmed around a fab_clk reset with the fabric answering every request", slice,
                       expect_count[slice][TRIMS]));
      end
    end
    check_requests("fab reset");
    check_counters("fab reset");
  endtask

  // trims and lapse, late and maximum grants

  task automatic test_trims();
    int late_lanes [$];
    int max_voq;
    int sat_voq;
    int lane;

    configure(ADDR_LAPSE_PRESCALE, 14);
    configure(ADDR_LAPSE_LIMIT, 4);
    fabric_delay = 4;

    // cells on VOQs whose grants come late
    for (int slice = 0; slice < 4; slice++) begin
      pick_voqs(slice, 4);
      foreach (traffic_voqs[slice][index]) begin
        lane = lane_of(slice, traffic_voqs[slice][index]);
        deaf[lane] = 1'b1;
        late_lanes.push_back(lane);
        for (int count = 0; count < 3; count++) begin
          void'(queue_cell(slice, traffic_voqs[slice][index], random_range(2, 8), random_range(0, 31)));
        end
      end
    end
    sat_voq = 45 % VOQS;
    deaf[lane_of(5, sat_voq)] = 1'b1;
    late_lanes.push_back(lane_of(5, sat_voq));
    void'(queue_cell(5, sat_voq, 2, 0));
    void'(queue_cell(5, sat_voq, 4, 9));

    // the largest grant, with the ignored bits set, then one more
    max_voq = 77 % VOQS;
    inject_grant(grant_word(4, max_voq, 32767) | 32'h001F_8000);
    fab_cycles(60);
    inject_grant(grant_word(4, max_voq, 704));
    fab_cycles(60);
    expect_send[lane_of(4, max_voq)] = 1'b1;
    for (int count = 0; count < 3; count++) begin
      void'(queue_cell(4, max_voq, 8, count));
    end

    // every late VOQ trimmed, then its grants arrive
    foreach (late_lanes[index]) begin
      wait_lane_empty(late_lanes[index], 2000, "a VOQ waiting for its lapse");
    end
    foreach (late_lanes[index]) begin
      deaf[late_lanes[index]] = 1'b0;
    end
    release_held();
    fab_cycles(200);
    inject_grant(grant_word(5, sat_voq, 32767));
    fab_cycles(60);
    foreach (late_lanes[index]) begin
      expect_send[late_lanes[index]] = 1'b1;
      void'(queue_cell(late_lanes[index] / MAX_VOQS, late_lanes[index] % MAX_VOQS, 2, 0));
      void'(queue_cell(late_lanes[index] / MAX_VOQS, late_lanes[index] % MAX_VOQS, 3, 5));
    end

    wait_drained(3000, "the trims");
    check_requests("trims");
    check_counters("trims");
  endtask

  // framing, disabled destination, depth limit and a full buffer

  task automatic test_limits();
    int first_voq;
    int good_voq;
    int unsigned id;
    int limit_voq [SLICES];
    int route_voq;
    int bursts;
    int pair;
    int parts;
    int lone_words [3];
    int lone_order [3];
    int lone_voq;
    int left;
    int length;

    fabric_delay = 4;
    good_voq = 9 % VOQS;

    configure(ADDR_LAPSE_LIMIT, 127);
    configure(ADDR_LAPSE_PRESCALE, 16'hFFFF);

    // After reset the buffer hands out its words in address order, so VOQs holding 32, 111 and 8 words leave
    // the third VOQ's first word (143) alone at the top of its group of 16. It is freed while the first VOQ's
    // words lie free in lower groups, and the fill below must still take all 256 words.
    lone_words = '{32, 111, 8};
    lone_order = '{0, 2, 1};
    parts = 3;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int part = 0; part < parts; part++) begin
        lone_voq = first_voq_of(20 + part) + slice % (1 << CLASS_BITS);
        set_deaf(slice, lone_voq, 1'b1);
        left = lone_words[part];
        while (left > 0) begin
          length = 8;
          if (left < 8) begin
            length = left;
          end
          void'(queue_cell(slice, lone_voq, length, 0));
          left -= length;
        end
      end
    end
    wait_senders_idle(400, "the cells around the lone word");
    core_cycles(8);
    for (int index = 0; index < parts; index++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        set_deaf(slice, first_voq_of(20 + lone_order[index]) + slice % (1 << CLASS_BITS), 1'b0);
      end
      release_held();
      for (int slice = 0; slice < SLICES; slice++) begin
        wait_lane_empty(lane_of(slice, first_voq_of(20 + lone_order[index]) + slice % (1 << CLASS_BITS)), 1000,
                        "a VOQ around the lone word");
      end
    end
    wait_drained(1000, "the cells around the lone word");

    // A fill from an empty buffer in bursts of 16 words, with a pause after each, must still take all 256
    // words. The cells take the class that the route cases below grant on each slice.
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_frozen[slice] = 1'b1;
      for (int voq = 0; voq < VOQS; voq++) begin
        set_deaf(slice, voq, 1'b1);
      end
    end
    // loop bounds held in variables keep Verilator from unrolling the inlined cells, which slows the build
    bursts = BUFFER_WORDS / 16;
    pair = 2;
    for (int burst = 0; burst <= bursts; burst++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int count = 0; count < pair; count++) begin
          void'(queue_cell(slice, first_voq_of(burst) + slice % (1 << CLASS_BITS), 8, 0));
        end
      end
      if (burst < bursts) begin
        wait_senders_idle(100, "a burst of 16 words");
        core_cycles(4);
      end
    end
    core_cycles(100);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (words_in_use(slice) != BUFFER_WORDS || drive_queue[slice].size() == 0) begin
        fail($sformatf("slice %0d: %0d words stored from an empty buffer in bursts of 16, expected all %0d", slice,
                       words_in_use(slice), BUFFER_WORDS));
      end
      slice_frozen[slice] = 1'b0;
      for (int voq = 0; voq < MAX_VOQS; voq++) begin
        set_deaf(slice, voq, 1'b0);
      end
    end
    release_held();
    wait_drained(4000, "the fill in bursts");

    configure(ADDR_DEST_ENABLE, 32'h5555_5555);

    // each framing case, followed by a good stored
    void'(queue_cell(0, good_voq, 3, 4));
    id = next_id++;
    for (int index = 0; index < 3; index++) begin
      queue_word(0, 1'b0, index == 2, 0, good_voq, id, index);
    end
    void'(queue_cell(0, good_voq, 2, 0));
    id = next_id++;
    queue_word(0, 1'b1, 1'b0, 0, good_voq, id, 0);
    queue_word(0, 1'b0, 1'b0, 0, good_voq, id, 1);
    void'(queue_cell(0, good_voq, 4, 0));
    id = next_id++;
    queue_word(0, 1'b1, 1'b1, 0, good_voq, id, 0);
    void'(queue_cell(0, good_voq, 2, 31));
    id = next_id++;
    queue_word(0, 1'b1, 1'b0, 3, good_voq, id, 0);
    void'(queue_cell(0, good_voq, 5, 2));
    id = next_id++;
    queue_word(0, 1'b1, 1'b0, 6, good_voq, id, 0);
    queue_word(0, 1'b0, 1'b0, 0, good_voq, id, 1);
    queue_word(0, 1'b0, 1'b1, 0, good_voq, id, 2);
    void'(queue_cell(0, good_voq, 2, 0));
    id = next_id++;
    queue_word(0, 1'b1, 1'b0, 0, good_voq, id, 0);
    queue_word(0, 1'b0, 1'b0, 1, good_voq, id, 1);
    void'(queue_cell(0, good_voq, 8, 0));
    id = next_id++;
    for (int index = 0; index < 9; index++) begin
      queue_word(0, index == 0, index == 8, 0, good_voq, id, index);
    end
    void'(queue_cell(0, good_voq, 3, 0));

    // every destination on every slice, under a pattern and then its complement
    for (int pattern = 0; pattern < 2; pattern++) begin
      if (pattern == 1) begin
        configure(ADDR_DEST_ENABLE, 32'hAAAA_AAAA);
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int destination = 0; destination < 32; destination++) begin
          route_voq = first_voq_of(destination) + slice % (1 << CLASS_BITS);
          void'(queue_cell(slice, route_voq, 2 + destination % 2, destination));
        end
      end
      wait_drained(2000, "the framing and route cases");
      for (int slice = 0; slice < SLICES; slice++) begin
        if (expect_count[slice][DROP_ROUTE] != 16 * (pattern + 1)) begin
          fail($sformatf("bench: %0d route drops generated on slice %0d", expect_count[slice][DROP_ROUTE], slice));
        end
      end
    end
    if (expect_count[0][DROP_FRAMING] != 7) begin
      fail($sformatf("bench: %0d framing drops generated", expect_count[0][DROP_FRAMING]));
    end
    configure(ADDR_DEST_ENABLE, 32'hFFFF_FFFF);

    // nothing lapses from here on, so a VOQ without grants keeps its cells
    configure(ADDR_LAPSE_LIMIT, 127);
    configure(ADDR_LAPSE_PRESCALE, 16'hFFFF);
    configure(ADDR_DEPTH_LIMIT, 512);

    // ten refused cells on every slice, then cells on other VOQs that must come out whole; the full VOQ takes
    // a class that the route cases left without credit on that slice
    for (int slice = 0; slice < SLICES; slice++) begin
      limit_voq[slice] = first_voq_of(8) + (slice + 2) % (1 << CLASS_BITS);
      set_deaf(slice, limit_voq[slice], 1'b1);
      lane_frozen[lane_of(slice, limit_voq[slice])] = 1'b1;
      void'(queue_cell(slice, limit_voq[slice], 8, 0));
      void'(queue_cell(slice, limit_voq[slice], 8, 0));
      void'(queue_cell(slice, limit_voq[slice], 8, 0));
      for (int count = 0; count < 9; count++) begin
        void'(queue_cell(slice, limit_voq[slice], 2, 31 - count));
      end
      if (slice != 3) begin
        for (int count = 1; count <= 12; count++) begin
          void'(queue_cell(slice, (limit_voq[slice] + count) % VOQS, random_range(2, 8), random_range(0, 31)));
        end
      end
    end

    slice_frozen[3] = 1'b1;
    for (int voq = 0; voq < VOQS; voq++) begin
      set_deaf(3, voq, 1'b1);
    end
    // a cell on each of 33 VOQs of the classes that the route cases left without credit on slice 3
    traffic_voqs[3].delete();
    for (int voq = 0; traffic_voqs[3].size() < 33; voq++) begin
      if (voq % (1 << CLASS_BITS) != 3 % (1 << CLASS_BITS) && voq != limit_voq[3]) begin
        traffic_voqs[3].push_back(voq);
      end
    end
    foreach (traffic_voqs[3][index]) begin
      void'(queue_cell(3, traffic_voqs[3][index], 8, 0));
    end
    saw_backpressure[3] = 1'b0;
    core_cycles(600);
    if (!saw_backpressure[3]) begin
      fail("slice 3: rx_ready never went low with no credit");
    end
    // the sender never paused, so the words that arrived after rx_ready fell took the reserve
    if (words_in_use(3) != BUFFER_WORDS || drive_queue[3].size() == 0) begin
      fail($sformatf("slice 3: %0d words stored with no credit, expected a full buffer of %0d words", words_in_use(3),
                     BUFFER_WORDS));
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (expect_count[slice][DROP_LIMIT] < 10) begin
        fail($sformatf("bench: %0d depth-limit drops generated on slice %0d", expect_count[slice][DROP_LIMIT], slice));
      end
      lane_frozen[lane_of(slice, limit_voq[slice])] = 1'b0;
    end

    slice_frozen[3] = 1'b0;
    for (int voq = 0; voq < MAX_VOQS; voq++) begin
      set_deaf(3, voq, 1'b0);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      set_deaf(slice, limit_voq[slice], 1'b0);
    end
    release_held();
    wait_drained(4000, "the full buffer");
    void'(queue_cell(2, limit_voq[2], 8, 0));
    void'(queue_cell(2, limit_voq[2], 8, 0));
    wait_drained(1000, "the depth limit");

    // the same fill with a word every second cycle on VOQs that still have no credit, so that the free count
    // is never ahead of the search for free words and rx_ready follows the reserve exactly
    first_voq = traffic_voqs[3][$] + 1;
    traffic_voqs[3].delete();
    for (int voq = first_voq; traffic_voqs[3].size() < 33; voq++) begin
      if (voq % (1 << CLASS_BITS) != 3 % (1 << CLASS_BITS) && voq != limit_voq[3]) begin
        traffic_voqs[3].push_back(voq);
      end
    end
    slice_frozen[3] = 1'b1;
    for (int voq = 0; voq < VOQS; voq++) begin
      set_deaf(3, voq, 1'b1);
    end
    rx_every[3] = 2;
    saw_backpressure[3] = 1'b0;
    foreach (traffic_voqs[3][index]) begin
      void'(queue_cell(3, traffic_voqs[3][index], 8, 0));
    end
    core_cycles(800);
    if (!saw_backpressure[3]) begin
      fail("slice 3: rx_ready never went low with no credit and a paced sender");
    end
    if (words_in_use(3) < BUFFER_WORDS - READY_RESERVE || drive_queue[3].size() == 0) begin
      fail($sformatf("slice 3: %0d words stored with no credit and a paced sender, expected at least %0d",
                     words_in_use(3), BUFFER_WORDS - READY_RESERVE));
    end
    slice_frozen[3] = 1'b0;
    rx_every[3] = 1;
    for (int voq = 0; voq < MAX_VOQS; voq++) begin
      set_deaf(3, voq, 1'b0);
    end
    release_held();
    wait_drained(4000, "the paced fill");

    check_requests("limits");
    check_counters("limits");
  endtask

  // valid and ready on every port, link credit starvation

  // the first VOQ from first on that the random traffic left untouched on every slice
  function automatic int untouched_voq(int first);
    logic used;
    for (int voq = first; voq < VOQS; voq++) begin
      used = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        foreach (traffic_voqs[slice][index]) begin
          used |= (traffic_voqs[slice][index] == voq);
        end
      end
      if (!used) begin
        return voq;
      end
    end
    return VOQS;
  endfunction

  task automatic test_backpressure();
    int busy_voq;
    int cap_voq;
    int cap_quanta;
    int cap_blocks;
    longint cap_start [SLICES];
    logic below_cap;

    configure(ADDR_QUANTUM, 704);
    fabric_delay = 10;
    grant_chunk = 240 + int'(seed % 200);
    grant_gap_pct = 40;
    req_ready_pct = 50;
    for (int slice = 0; slice < SLICES; slice++) begin
      rx_gap_pct[slice] = 40;
      drain_pct[slice] = 60;
      pick_voqs(slice, 12);
      traffic_on[slice] = 1'b1;
    end
    core_cycles(100);

    for (int slice = 0; slice < SLICES; slice++) begin
      if ((slice + seed) % 2 == 0) begin
        drain_pct[slice] = 0;
      end
    end
    core_cycles(80);
    for (int slice = 0; slice < SLICES; slice++) begin
      drain_pct[slice] = 60;
    end
    core_cycles(60);
    stop_traffic();
    wait_drained(6000, "the backpressure traffic");
    check_requests("backpressure");

    // requests held back by req_ready, while requests of 24 VOQs a slice fill the request path back to every
    // slice
    configure(ADDR_QUANTUM, 352);
    fabric_delay = 2;
    grant_chunk = 32767;
    grant_gap_pct = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      rx_gap_pct[slice] = 0;
      drain_pct[slice] = 100;
    end
    req_hold_low = 1'b1;
    for (int voq = 60; voq < 84; voq++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        void'(queue_cell(slice, voq, 2, 0));
      end
    end
    // the grant that pays for the busy VOQ's cells comes after the sweep, so that its requests are judged
    // exactly
    while (core_cycle < fab_rise_core + SWEEP_CYCLES) begin
      @(posedge core_clk);
    end
    busy_voq = untouched_voq(0);
    if (busy_voq >= 60) begin
      fail("backpressure: no VOQ below 60 is free of random traffic on every slice");
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      inject_grant(grant_word(slice, busy_voq, 16000));
    end
    core_cycles(60);

    // 48 cells of 256 bytes at a quantum of 352 bytes earn 36 quanta
    for (int count = 0; count < 48; count++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        void'(queue_cell(slice, busy_voq, 8, 0));
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      wait_lane_empty(lane_of(slice, busy_voq), 1000, "the VOQ whose requests are held");
    end
    req_hold_low = 1'b0;
    wait_drained(2000, "the held requests");
    check_requests("held requests");

    // At the largest quantum a request carries 4 quanta (65,532 bytes). A fresh VOQ with credit granted ahead
    // earns 2 quanta with its first cell and one for every further 16,383 bytes, so 49,152 bytes hold 5.
    configure(ADDR_QUANTUM, 16383);
    cap_quanta = 65535 / cfg_quantum;
    cap_voq = untouched_voq(84);
    if (cap_voq >= VOQS) begin
      fail("backpressure: no VOQ above 83 is free of random traffic on every slice");
    end
    req_hold_low = 1'b1;
    for (int voq = 60; voq < 84; voq++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        void'(queue_cell(slice, voq, 2, 0));
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      cap_start[slice] = model_req[lane_of(slice, cap_voq)];
    end

    // credit for 32 cells at a time keeps the balance within 16,384 bytes and the cells clear of a lapse
    cap_blocks = 0;
    do begin
      for (int slice = 0; slice < SLICES; slice++) begin
        inject_grant(grant_word(slice, cap_voq, 8192));
        for (int count = 0; count < 32; count++) begin
          void'(queue_cell(slice, cap_voq, 8, 0));
        end
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        while (drive_queue[slice].size() != 0 || rx_valid[slice]) begin
          @(posedge core_clk);
        end
      end
      cap_blocks++;
      below_cap = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        below_cap |= (model_req[lane_of(slice, cap_voq)] - cap_start[slice] <= cap_quanta * cfg_quantum);
      end
    end while (below_cap && cap_blocks < 8);
    for (int slice = 0; slice < SLICES; slice++) begin
      wait_lane_empty(lane_of(slice, cap_voq), 1000, "the VOQ with more quanta held than a request carries");
      // its own requests are not answered, so that its balance stays clear of saturation
      set_deaf(slice, cap_voq, 1'b1);
    end
    req_hold_low = 1'b0;
    wait_drained(2000, "the held requests of the largest quantum");
    check_requests("held requests of the largest quantum");
    $display("VOQ %0d, largest quantum: %0d cells a slice, %0d bytes held and %0d in the largest request on slice 0",
             cap_voq, 32 * cap_blocks, model_req[lane_of(0, cap_voq)] - cap_start[0], largest_req[lane_of(0, cap_voq)]);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (largest_req[lane_of(slice, cap_voq)] != cap_quanta * cfg_quantum) begin
        fail($sformatf("slice %0d VOQ %0d: %0d bytes held, the largest request %0d bytes, expected one of %0d quanta (%0d bytes)",
                       slice, cap_voq, model_req[lane_of(slice, cap_voq)] - cap_start[slice],
                       largest_req[lane_of(slice, cap_voq)], cap_quanta, cap_quanta * cfg_quantum));
      end
      set_deaf(slice, cap_voq, 1'b0);
    end
    check_counters("backpressure");
  endtask

  // held quanta saturating at 255

  task automatic test_saturation();
    int full_voq;
    int lane;
    int held_max;
    int request_max;
    longint full_start [SLICES];
    int blocks;
    int block_cells;
    int last_blocker;
    logic below;

    // Requests of 24 VOQs a slice fill the request path back to every slice's request register, so that the
    // quanta of one more VOQ can only be held. The fabric grants that VOQ credit that it never asked for, 32
    // cells at a time, until the request rule has given it more than 255 quanta.
    configure(ADDR_LAPSE_LIMIT, 127);
    configure(ADDR_LAPSE_PRESCALE, 16'hFFFF);
    held_max = 255;
    request_max = 65535 / cfg_quantum;
    full_voq = 100 % VOQS;
    req_hold_low = 1'b1;
    last_blocker = 83;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int voq = 60; voq <= last_blocker; voq++) begin
        void'(queue_cell(slice, voq, 2, 0));
      end
    end
    wait_senders_idle(400, "the cells of 24 VOQs");
    core_cycles(100);

    for (int slice = 0; slice < SLICES; slice++) begin
      lane = lane_of(slice, full_voq);
      set_deaf(slice, full_voq, 1'b1);
      full_start[slice] = model_req[lane];
      inject_grant(grant_word(slice, full_voq, 8192));
    end
    blocks = 0;
    block_cells = 32;
    do begin
      for (int slice = 0; slice < SLICES; slice++) begin
        inject_grant(grant_word(slice, full_voq, 8192));
        for (int count = 0; count < block_cells; count++) begin
          void'(queue_cell(slice, full_voq, 8, 0));
        end
      end
      wait_senders_idle(1000, "a block of 32 cells");
      blocks++;
      below = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        below |= (model_req[lane_of(slice, full_voq)] - full_start[slice] <= (held_max + 4) * cfg_quantum);
      end
    end while (below && blocks < 16);
    for (int slice = 0; slice < SLICES; slice++) begin
      wait_lane_empty(lane_of(slice, full_voq), 1000, "the VOQ that holds 255 quanta");
    end

    req_hold_low = 1'b0;
    wait_drained(2000, "the held requests");
    for (int slice = 0; slice < SLICES; slice++) begin
      lane = lane_of(slice, full_voq);
      req_exact[lane] = 1'b0;
      if (slice == 0) begin
        $display("VOQ %0d: %0d quanta by the request rule, %0d bytes requested, the largest request %0d bytes",
                 full_voq, (model_req[lane] - full_start[slice]) / cfg_quantum, seen_req[lane], largest_req[lane]);
      end
      if (seen_req[lane] != held_max * cfg_quantum || largest_req[lane] != request_max * cfg_quantum) begin
        fail($sformatf("slice %0d VOQ %0d: %0d quanta by the request rule, %0d bytes requested with the largest request %0d bytes, expected %0d (255 quanta) with %0d",
                       slice, full_voq, (model_req[lane] - full_start[slice]) / cfg_quantum, seen_req[lane],
                       largest_req[lane], held_max * cfg_quantum, request_max * cfg_quantum));
      end
    end
    check_requests("saturation");
    check_counters("saturation");
  endtask

  // register block

  task automatic ahb_idle_check(input logic [1:0] htrans, input string what);
    @(posedge fab_clk);
    #(DRIVE_SKEW);
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h00C;
    ahb_htrans = htrans;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    repeat (3) begin
      @(posedge fab_clk);
      if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("%s: ahb_hreadyout=%0d ahb_hresp=%0d, expected a zero-wait OKAY", what, ahb_hreadyout, ahb_hresp));
      end
    end
    #(DRIVE_SKEW);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    @(posedge fab_clk);
  endtask

  task automatic ahb_read_pair(input logic [11:0] first, input logic [11:0] second, output logic [31:0] first_data,
                               output logic [31:0] second_data);
    int waited;
    @(posedge fab_clk);
    #(DRIVE_SKEW);
    ahb_hsel = 1'b1;
    ahb_haddr = first;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    waited = 0;
    do begin
      @(posedge fab_clk);
      waited++;
    end while (!ahb_hreadyout && waited < 400);
    #(DRIVE_SKEW);
    ahb_haddr = second;
    waited = 0;
    do begin
      @(posedge fab_clk);
      waited++;
    end while (!ahb_hreadyout && waited < 400);
    first_data = ahb_hrdata;
    if (ahb_hresp) begin
      fail($sformatf("first of two back-to-back reads at %h ended with ERROR", first));
    end
    #(DRIVE_SKEW);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    waited = 0;
    do begin
      @(posedge fab_clk);
      waited++;
    end while (!ahb_hreadyout && waited < 400);
    second_data = ahb_hrdata;
    if (ahb_hresp) begin
      fail($sformatf("second of two back-to-back reads at %h ended with ERROR", second));
    end
    if (waited >= 400) begin
      fail("back-to-back AHB reads never ended");
    end
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] other;
    logic [11:0] unmapped [11] = '{12'h00C, 12'h024, 12'h028, 12'h02C, 12'h034, 12'h040, 12'h0FC, 12'h200, 12'h400, 12'h800, 12'hFFC};
    int voq;

    // reset values
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_expect(ADDR_PARAMS, {12'h0, 4'd8, 7'h0, 9'(VOQS)}, 32'h000F_01FF);
    reg_expect(ADDR_STATUS, 32'h1, 32'h1);
    reg_expect(ADDR_LAPSE_PRESCALE, 32'h00FE, 32'hFFFF);
    reg_expect(ADDR_LAPSE_LIMIT, 32'd8, 32'h7F);
    reg_expect(ADDR_QUANTUM, 32'd352, 32'h3FFF);
    reg_expect(ADDR_DEPTH_LIMIT, 32'd8192, 32'h3FFF);
    reg_expect(ADDR_DEST_ENABLE, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    reg_expect(ADDR_LATENCY_MAX, 32'h0, 32'hFFFF_FFFF);
    check_counters("after reset");

    // write and read back
    reg_write(ADDR_LAPSE_PRESCALE, 32'hFFFF_A5C3);
    reg_expect(ADDR_LAPSE_PRESCALE, 32'hA5C3, 32'hFFFF);
    reg_write(ADDR_LAPSE_LIMIT, 32'hFFFF_FF55);
    reg_expect(ADDR_LAPSE_LIMIT, 32'h55, 32'h7F);
    reg_write(ADDR_DEPTH_LIMIT, 32'hFFFF_D2B4);
    reg_expect(ADDR_DEPTH_LIMIT, 32'h12B4, 32'h3FFF);
    reg_write(ADDR_DEST_ENABLE, 32'h5A0F_C3A5);
    reg_expect(ADDR_DEST_ENABLE, 32'h5A0F_C3A5, 32'hFFFF_FFFF);
    reg_write(ADDR_QUANTUM, 32'hFFFF_C161);
    reg_expect(ADDR_QUANTUM, 32'h0161, 32'h3FFF);
    reg_write(ADDR_QUANTUM, 32'd100);
    reg_expect(ADDR_QUANTUM, 32'd352, 32'h3FFF);
    reg_write(ADDR_QUANTUM, 32'd351);
    reg_expect(ADDR_QUANTUM, 32'd352, 32'h3FFF);
    reg_write(ADDR_QUANTUM, 32'h3FFF);
    reg_expect(ADDR_QUANTUM, 32'h3FFF, 32'h3FFF);
    reg_write(ADDR_LAPSE_LIMIT, 32'h0);
    reg_read(ADDR_LAPSE_LIMIT, value);
    if (value[6:0] > 1) begin
      fail($sformatf("LAPSE_LIMIT written 0 reads %0d", value[6:0]));
    end
    reg_write(ADDR_LAPSE_PRESCALE, 32'h00FE);
    reg_write(ADDR_LAPSE_LIMIT, 32'd8);
    reg_write(ADDR_QUANTUM, 32'd352);
    reg_write(ADDR_DEPTH_LIMIT, 32'd8192);
    reg_write(ADDR_DEST_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_DEPTH_LIMIT, 32'd8192, 32'h3FFF);

    // read-only registers keep their values
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_PARAMS, 32'h0);
    reg_write(ADDR_STATUS, 32'h0);
    reg_write(ADDR_COUNTERS, 32'hFFFF_FFFF);
    reg_write(ADDR_COUNTERS + 12'hFC, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_expect(ADDR_PARAMS, {12'h0, 4'd8, 7'h0, 9'(VOQS)}, 32'h000F_01FF);
    reg_expect(ADDR_STATUS, 32'h1, 32'h1);
    reg_expect(ADDR_COUNTERS, 32'h0, 32'hFFFF_FFFF);
    reg_expect(ADDR_COUNTERS + 12'hFC, 32'h0, 32'hFFFF_FFFF);

    // unmapped addresses, sizes and alignment
    foreach (unmapped[index]) begin
      expect_error(unmapped[index], 1'b0, 3'd2, "unmapped");
      expect_error(unmapped[index], 1'b1, 3'd2, "unmapped");
    end
    expect_error(ADDR_ID, 1'b0, 3'd0, "byte");
    expect_error(ADDR_ID, 1'b0, 3'd1, "halfword");
    expect_error(ADDR_ID, 1'b0, 3'd3, "doubleword");
    expect_error(ADDR_QUANTUM, 1'b1, 3'd1, "halfword");
    expect_error(ADDR_QUANTUM, 1'b1, 3'd0, "byte");
    expect_error(12'h002, 1'b0, 3'd2, "unaligned");
    expect_error(12'h019, 1'b1, 3'd2, "unaligned");
    reg_expect(ADDR_QUANTUM, 32'd352, 32'h3FFF);

    // transfers that are not transfers
    ahb_idle_check(HTRANS_IDLE, "IDLE");
    ahb_idle_check(HTRANS_BUSY, "BUSY");
    @(posedge fab_clk);
    #(DRIVE_SKEW);
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h00C;
    ahb_htrans = HTRANS_NONSEQ;
    repeat (3) begin
      @(posedge fab_clk);
      if (!ahb_hreadyout || ahb_hresp) begin
        fail("a NONSEQ without ahb_hsel was taken as a transfer");
      end
    end
    #(DRIVE_SKEW);
    ahb_htrans = HTRANS_IDLE;

    // pipelined reads
    ahb_read_pair(ADDR_ID, ADDR_QUANTUM, value, other);
    if (value != ID_VALUE || other[13:0] != 14'd352) begin
      fail($sformatf("back-to-back reads of ID and QUANTUM return %h and %h", value, other));
    end

    // LATENCY_MAX fills on a send and clears on a write
    voq = 17 % VOQS;
    inject_grant(grant_word(2, voq, 704));
    fab_cycles(40);
    void'(queue_cell(2, voq, 4, 3));
    wait_drained(400, "the register run's cell");
    reg_read(ADDR_LATENCY_MAX, value);
    if (value != (32'(SELECT_TO_PIN) << 8)) begin
      fail($sformatf("LATENCY_MAX reads %h after one send on slice 2, expected %h", value, 32'(SELECT_TO_PIN) << 8));
    end
    reg_write(ADDR_LATENCY_MAX, 32'h0);
    reg_expect(ADDR_LATENCY_MAX, 32'h0, 32'hFFFF_FFFF);
    check_requests("registers");
    check_counters("registers");
  endtask

  // cases from the design review

  function automatic int fresh_voq(int slice, int from);
    int lane;
    for (int voq = from; voq < VOQS; voq++) begin
      lane = lane_of(slice, voq);
      if (granted[lane] == 0 && model_req[lane] == 0 && voq_queue[lane].size() == 0 && !deaf[lane]) begin
        return voq;
      end
    end
    fail($sformatf("bench: slice %0d has no unused VOQ from %0d", slice, from));
    return from;
  endfunction

  task automatic test_review();
    int voq;
    int lane;
    int covered_voq;
    int small_voq;
    int one_voq;
    int idle_voq;
    int meet_voq;
    int filler_voq;
    string streams [SLICES];
    int release_voq [SLICES][3];
    logic release_seen [SLICES];
    int unsigned first_id [SLICES];
    int unsigned second_id [SLICES];

    // single-class two-word cells at line rate, grants at the full rate
    fabric_delay = 1;
    filler_voq = VOQS - 1;
    filler_grant = grant_word(0, filler_voq, 1);
    filler_on = 1'b1;
    traffic_voqs[0].delete();
    for (int destination = 0; destination < 16; destination++) begin
      traffic_voqs[0].push_back(first_voq_of(destination));
    end
    traffic_min_words[0] = 2;
    traffic_max_words[0] = 2;
    traffic_on[0] = 1'b1;
    core_cycles(900);
    start_gapless(0);
    core_cycles(500);
    gapless_on[0] = 1'b0;
    end_gapless(0, "single-class two-word cells with grants at the full rate");
    traffic_on[0] = 1'b0;
    filler_on = 1'b0;
    wait_drained(2000, "the single-class cells");
    fabric_delay = 4;

    // back-to-back two- and three-word cells on different VOQs, with a backlog behind a stalled link
    pick_voqs(1, 8);
    foreach (traffic_voqs[1][index]) begin
      inject_grant(grant_word(1, traffic_voqs[1][index], 4096));
    end
    // two-word cells on one VOQ with ample credit, on every other slice
    one_voq = 99 % VOQS;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (slice != 1) begin
        inject_grant(grant_word(slice, one_voq, 20000));
      end
    end
    fab_cycles(60);

    idle_voq = 125 % VOQS;
    foreach (traffic_voqs[1][index]) begin
      if (traffic_voqs[1][index] == idle_voq) begin
        idle_voq = 124 % VOQS;
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      set_deaf(slice, idle_voq, 1'b1);
      drain_pct[slice] = 0;
    end
    for (int count = 0; count < 24; count++) begin
      void'(queue_cell(1, traffic_voqs[1][count % 8], 2 + count % 2, random_range(0, 31)));
    end
    for (int count = 0; count < 80; count++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (slice != 1) begin
          void'(queue_cell(slice, one_voq, 2, random_range(0, 31)));
        end
      end
    end

    core_cycles(80);
    for (int slice = 0; slice < SLICES; slice++) begin
      drain_pct[slice] = 100;
    end
    core_cycles(16);
    for (int slice = 0; slice < SLICES; slice++) begin
      streams[slice] = "two-word cells on one VOQ";
    end
    streams[1] = "back-to-back two- and three-word cells on eight VOQs";
    // a cell that arrives during the streams on a VOQ that has never had credit is not eligible, so it must
    // not cost them a slot
    fork
      gapless_until_empty(400, streams);
      begin
        core_cycles(8);
        for (int slice = 0; slice < SLICES; slice++) begin
          void'(queue_cell(slice, idle_voq, 4, 0));
        end
      end
    join
    for (int slice = 0; slice < SLICES; slice++) begin
      set_deaf(slice, idle_voq, 1'b0);
    end
    release_held();
    wait_drained(1000, "the streams");

    // a second cell accepted around a second selection of its VOQ, at twelve spacings
    meet_voq = 70 % VOQS;
    for (int slice = 0; slice < SLICES; slice++) begin
      inject_grant(grant_word(slice, meet_voq, 20000));
    end
    fab_cycles(40);
    for (int spacing = 0; spacing < 12; spacing++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        void'(queue_cell(slice, meet_voq, 2, spacing));
      end
      while (drive_queue[0].size() != 0) begin
        @(posedge core_clk);
      end
      core_cycles(spacing);
      for (int slice = 0; slice < SLICES; slice++) begin
        void'(queue_cell(slice, meet_voq, 2 + spacing % 3, 0));
      end
      wait_drained(200, "a second cell on one VOQ");
    end

    // on every slice two stored 64-byte cells on one VOQ, then a grant of 10 bytes, so that the second
    // selection comes before the first is charged; and one small cell on an idle VOQ, which is granted and sent
    covered_voq = 66 % VOQS;
    foreach (traffic_voqs[1][index]) begin
      if (traffic_voqs[1][index] == covered_voq) begin
        covered_voq = 67 % VOQS;
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      set_deaf(slice, covered_voq, 1'b1);
      void'(queue_cell(slice, covered_voq, 2, 0));
      void'(queue_cell(slice, covered_voq, 2, 0));
    end
    core_cycles(30);
    for (int slice = 0; slice < SLICES; slice++) begin
      inject_grant(grant_word(slice, covered_voq, 10));
    end
    small_voq = 150 % VOQS;
    void'(queue_cell(3, small_voq, 2, 31));
    core_cycles(200);
    for (int slice = 0; slice < SLICES; slice++) begin
      lane = lane_of(slice, covered_voq);
      if (voq_queue[lane].size() != 1) begin
        fail($sformatf("slice %0d VOQ %0d: %0d of two cells left on 10 bytes of credit, expected one", slice,
                       covered_voq, 2 - voq_queue[lane].size()));
      end
      set_deaf(slice, covered_voq, 1'b0);
    end
    release_held();
    wait_drained(2000, "the review cases");
    if (expect_count[3][TRIMS] != 0) begin
      fail("slice 3: the 33-byte cell on an idle VOQ was trimmed");
    end

    // A is chosen again two cycles after its two-word cell, from eligibility that does not yet show the charge,
    // and released. B's cell comes one cycle later in each round, so in some round B is the selection two
    // cycles after the release, four cycles after A's cell. A's second cell is the head at the release.
    for (int slice = 0; slice < SLICES; slice++) begin
      release_voq[slice][0] = fresh_voq(slice, 100);
      release_voq[slice][1] = fresh_voq(slice, release_voq[slice][0] + 1);
      release_voq[slice][2] = fresh_voq(slice, release_voq[slice][1] + 1);
      release_seen[slice] = 1'b0;
      for (int index = 0; index < 3; index++) begin
        set_deaf(slice, release_voq[slice][index], 1'b1);
      end
      inject_grant(grant_word(slice, release_voq[slice][2], 4096));
    end
    watch_sends = 1'b1;
    for (int spacing = 0; spacing < 9; spacing++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        inject_grant(grant_word(slice, release_voq[slice][0], 64));
        inject_grant(grant_word(slice, release_voq[slice][1], 64));
      end
      fab_cycles(28);
      for (int slice = 0; slice < SLICES; slice++) begin
        void'(queue_cell(slice, release_voq[slice][2], 8, 0));
        first_id[slice] = queue_cell(slice, release_voq[slice][0], 2, 0);
        void'(queue_cell(slice, release_voq[slice][0], 3, 0));
      end
      while (drive_queue[0].size() != 0) begin
        @(posedge core_clk);
      end
      core_cycles(spacing);
      for (int slice = 0; slice < SLICES; slice++) begin
        second_id[slice] = queue_cell(slice, release_voq[slice][1], 2, 0);
      end
      core_cycles(40);
      for (int slice = 0; slice < SLICES; slice++) begin
        if (!sent_at.exists(first_id[slice]) || !sent_at.exists(second_id[slice])) begin
          fail($sformatf("slice %0d: cells %0d and %0d not sent around a release", slice, first_id[slice],
                         second_id[slice]));
        end else if (sent_at[second_id[slice]] - sent_at[first_id[slice]] == 4) begin
          release_seen[slice] = 1'b1;
        end
        inject_grant(grant_word(slice, release_voq[slice][0], 96));
      end
      wait_drained(400, "the cells around a release");
    end
    watch_sends = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!release_seen[slice]) begin
        fail($sformatf("slice %0d: no cell followed a release of VOQ %0d two cycles after it", slice,
                       release_voq[slice][0]));
      end
      for (int index = 0; index < 3; index++) begin
        set_deaf(slice, release_voq[slice][index], 1'b0);
      end
    end
    release_held();
    wait_drained(1000, "the releases");
    check_requests("review");
    check_counters("review");
  endtask

  // the next-cell table and the header side queue on every slice

  task automatic test_headers();
    int credit_voq;
    int long_voq;
    int waited;
    logic busy;

    // sixteen VOQs take turns with two-word cells from an empty buffer while no grant is let through, so that
    // every cell but the first of each VOQ becomes head through the next-cell table
    configure(ADDR_LAPSE_LIMIT, 127);
    configure(ADDR_LAPSE_PRESCALE, 16'hFFFF);
    fabric_hold_all = 1'b1;
    for (int count = 0; count < 112; count++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        void'(queue_cell(slice, count % 16, 2, count % 32));
      end
    end
    waited = 0;
    do begin
      @(posedge core_clk);
      busy = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        busy |= drive_queue[slice].size() != 0 || rx_valid[slice];
      end
      waited++;
    end while (busy && waited < 600);
    core_cycles(16);
    fabric_hold_all = 1'b0;
    release_held();
    wait_drained(2000, "the cells of sixteen VOQs");

    // every slice gives its link credit to two long cells, then trims more cells than its header side queue
    // holds; an eight-word cell with credit waits among the headers for the link credit to come back
    configure(ADDR_LAPSE_PRESCALE, 14);
    configure(ADDR_LAPSE_LIMIT, 4);
    credit_voq = 100 % VOQS;
    long_voq = 101 % VOQS;
    for (int slice = 0; slice < SLICES; slice++) begin
      drain_pct[slice] = 0;
      header_drop_ok[slice] = 1'b1;
      inject_grant(grant_word(slice, credit_voq, 1000));
      inject_grant(grant_word(slice, long_voq, 2000));
    end
    fab_cycles(40);
    for (int slice = 0; slice < SLICES; slice++) begin
      void'(queue_cell(slice, credit_voq, 8, 0));
      void'(queue_cell(slice, credit_voq, 8, 0));
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      wait_lane_empty(lane_of(slice, credit_voq), 600, "the cells that take the link credit");
    end
    for (int count = 0; count < 2; count++) begin
      for (int voq = 16; voq < 51; voq++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          deaf[lane_of(slice, voq)] = 1'b1;
          void'(queue_cell(slice, voq, 2, 0));
        end
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_send[lane_of(slice, long_voq)] = 1'b1;
      for (int count = 0; count < 3; count++) begin
        void'(queue_cell(slice, long_voq, 8, count));
      end
    end
    core_cycles(450);
    for (int slice = 0; slice < SLICES; slice++) begin
      drain_pct[slice] = 100;
    end

    wait_links_quiet(200);
    for (int slice = 0; slice < SLICES; slice++) begin
      forget_dropped_headers(slice, 70 - HEADER_QUEUE_DEPTH);
      for (int voq = 16; voq < 51; voq++) begin
        deaf[lane_of(slice, voq)] = 1'b0;
      end
    end
    release_held();
    wait_drained(2000, "the headers");
    check_requests("headers");
    check_counters("headers");
  endtask

  // VOQs without cells beside busy ones

  task automatic test_idle_voqs();
    int stream_voq;
    int voq;
    int waited;
    logic started [SLICES];
    logic all_started;
    string streams [SLICES];
    realtime rise;
    realtime early;
    realtime late;

    // Every VOQ whose number differs from the stream's in one bit holds credit and no cell, so it is never
    // eligible. The stream's cells wait without credit until a backlog has formed, then one grant covers them
    // while the stream goes on at line rate, and the link must send a word in every cycle.
    stream_voq = 81 % VOQS;
    fabric_hold_all = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int bit_index = 0; (1 << bit_index) < VOQS; bit_index++) begin
        inject_grant(grant_word(slice, stream_voq ^ (1 << bit_index), 64));
      end
    end
    while (grant_queue.size() != 0) begin
      @(posedge fab_clk);
    end
    fab_cycles(40);

    for (int count = 0; count < 64; count++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        void'(queue_cell(slice, stream_voq, random_range(2, 3), random_range(0, 31)));
      end
    end
    core_cycles(48);
    for (int slice = 0; slice < SLICES; slice++) begin
      inject_grant(grant_word(slice, stream_voq, 16000));
      started[slice] = 1'b0;
      streams[slice] = "two- and three-word cells beside empty VOQs with credit";
    end
    waited = 0;
    do begin
      @(posedge core_clk);
      all_started = 1'b1;
      for (int slice = 0; slice < SLICES; slice++) begin
        started[slice] |= tx_valid[slice];
        all_started &= started[slice];
      end
      waited++;
    end while (!all_started && waited < 200);
    if (!all_started) begin
      fail("a slice sent nothing within 200 cycles of the grant for its backlog");
    end
    gapless_until_empty(400, streams);
    fabric_hold_all = 1'b0;
    release_held();
    wait_drained(1000, "the stream beside empty VOQs");

    // one fresh VOQ at a time on an idle slice, with the cells at four spacings, and the VOQs spread over the
    // range and over the places in the round-robin's groups of 16
    while (core_cycle < fab_rise_core + SWEEP_CYCLES) begin
      @(posedge core_clk);
    end
    check_requests("empty VOQs with credit");
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int phase = 0; phase < 4; phase++) begin
        voq = fresh_voq(slice, (32 * phase + 9 * slice) % VOQS);
        request_lane = lane_of(slice, voq);
        request_accept_time = -1.0;
        request_seen_time = -1.0;
        void'(queue_cell(slice, voq, 2, 0));
        waited = 0;
        while (request_seen_time < 0 && waited < 400) begin
          @(posedge core_clk);
          waited++;
        end
        request_lane = -1;

        // the handshake is seen one fab_clk cycle after req_valid rises
        if (request_seen_time < 0) begin
          fail($sformatf("slice %0d VOQ %0d: no request within 400 cycles of an acceptance on an idle slice", slice, voq));
        end else begin
          rise = request_seen_time - fab_period_ns;
          early = request_accept_time + ACCEPT_TO_REQUEST[slice] * core_period_ns + 2 * fab_period_ns - 0.002;
          late = request_accept_time + ACCEPT_TO_REQUEST[slice] * core_period_ns + 3 * fab_period_ns + 0.002;
          if (rise < early || rise > late) begin
            fail($sformatf("slice %0d VOQ %0d: request rose %0.3f ns after the acceptance on an idle slice, expected %0.3f to %0.3f ns",
                           slice, voq, rise - request_accept_time, early - request_accept_time, late - request_accept_time));
          end
        end
        wait_drained(400, "a request on an idle slice");
        core_cycles(phase + 1);
      end
    end
    check_requests("idle VOQs");
    check_counters("idle VOQs");
  endtask

  // a core reset with new adapter sizes, which take effect as the link side leaves reset
  task automatic restart_adapters(input string what);
    core_reset_pulse(RESET_CYCLES);
    wait_ready(what);
    wait_status_ready(what);
  endtask

  task automatic configure_list(input logic [11:0] addresses [$], input logic [31:0] values [$]);
    foreach (addresses[index]) begin
      configure(addresses[index], values[index]);
    end
  endtask

  task automatic wait_grants_landed();
    while (grant_queue.size() != 0) begin
      @(posedge fab_clk);
    end
    core_cycles(GRANT_PATH_MAX);
  endtask

  // a later cell of a VOQ behind its own trimmed header, with headers of ten other VOQs queued ahead

  task automatic test_header_order();
    int order_voq;
    int others;
    int slices;

    // loop bounds held in variables keep the inlined cells from being unrolled
    slices = SLICES;

    // an adapter of 8 words, so that one eight-word cell takes the whole link credit
    for (int slice = 0; slice < slices; slice++) begin
      adapter_space[slice] = 8;
    end
    restart_adapters("the core reset for adapters of 8 words");
    configure_list('{ADDR_LAPSE_PRESCALE, ADDR_LAPSE_LIMIT}, '{0, 2});
    fabric_hold_all = 1'b1;

    // VOQ 0 takes the link credit, and the adapter keeps its words
    for (int slice = 0; slice < slices; slice++) begin
      drain_pct[slice] = 0;
      inject_grant(grant_word(slice, 0, 256));
    end
    wait_grants_landed();
    for (int slice = 0; slice < slices; slice++) begin
      void'(queue_cell(slice, 0, 8, 0));
    end
    for (int slice = 0; slice < slices; slice++) begin
      wait_lane_empty(lane_of(slice, 0), 400, "the cell that takes the link credit");
    end

    // headers of VOQs 1 to 10, then VOQ 40's, queue for link credit
    others = 10;
    for (int voq = 1; voq <= others; voq++) begin
      for (int slice = 0; slice < slices; slice++) begin
        void'(queue_cell(slice, voq, 2, 0));
      end
    end
    core_cycles(400);
    order_voq = 40;
    for (int slice = 0; slice < slices; slice++) begin
      void'(queue_cell(slice, order_voq, 2, 0));
    end
    core_cycles(400);

    // VOQ 40's second cell has credit and must wait for its own header
    for (int slice = 0; slice < slices; slice++) begin
      inject_grant(grant_word(slice, order_voq, 1000));
    end
    wait_grants_landed();
    for (int slice = 0; slice < slices; slice++) begin
      void'(queue_cell(slice, order_voq, 2, 0));
    end
    core_cycles(200);
    for (int slice = 0; slice < slices; slice++) begin
      if (expect_count[slice][TRIMS] != 0 || voq_queue[lane_of(slice, order_voq)].size() != 2) begin
        fail($sformatf("bench: slice %0d shows %0d trims and %0d cells of VOQ %0d before the link credit returns", slice,
                       expect_count[slice][TRIMS], voq_queue[lane_of(slice, order_voq)].size(), order_voq));
      end
      drain_pct[slice] = 100;
    end

    wait_drained(2000, "the queued headers");
    for (int slice = 0; slice < slices; slice++) begin
      if (expect_count[slice][TRIMS] != others + 1) begin
        fail($sformatf("slice %0d: %0d cells trimmed, expected %0d", slice, expect_count[slice][TRIMS], others + 1));
      end
    end
    fabric_hold_all = 1'b0;
    release_held();
    final_checks = 1'b1;
  endtask

  // An eight-word cell of VOQ B with credit must leave within STARVE_BOUND cycles of its acceptance while
  // shorter cells of VOQ A fill the rest of the link. B waits at most for one cell of A and for the adapter
  // to return the words in flight (24 words, 30 cycles apart, at the slower adapter here), under 70 cycles
  // with the latency, so the bound leaves a wide margin.
  localparam int STARVE_BOUND = 400;
  localparam int TOPUP_BYTES = 16000;
  localparam int STARVE_CELLS = 10;

  task automatic test_starved_voq();
    int short_voq [SLICES];
    int long_voq [SLICES];
    int unsigned long_id [SLICES];
    int state [SLICES];
    longint since [SLICES];
    int left [SLICES];
    int longest [SLICES];
    int lane;
    int waited;
    longint next_topup;
    logic done;
    int slices;

    slices = SLICES;

    // even slices: the least adapter for full rate and three-word cells of A; odd slices: a congested fabric
    // and two-word cells of A
    for (int slice = 0; slice < slices; slice++) begin
      adapter_space[slice] = (slice % 2 == 0) ? 12 : 24;
      credit_lag[slice] = (slice % 2 == 0) ? 1 : 30;
    end
    restart_adapters("the core reset for adapters of 12 and 24 words");
    configure_list('{ADDR_LAPSE_LIMIT, ADDR_LAPSE_PRESCALE, ADDR_DEPTH_LIMIT}, '{127, 16'hFFFF, 16383});

    // A's requests are not answered. Its own grants are topped up whenever they cannot saturate its balance,
    // so that A never runs dry and GRANT_SAT stays exact.
    for (int slice = 0; slice < slices; slice++) begin
      short_voq[slice] = 16 + slice;
      long_voq[slice] = (short_voq[slice] + 1 + 17 * slice) % VOQS;
      set_deaf(slice, short_voq[slice], 1'b1);
      inject_grant(grant_word(slice, short_voq[slice], 32000));
      inject_grant(grant_word(slice, long_voq[slice], 20000));
    end
    wait_grants_landed();
    for (int slice = 0; slice < slices; slice++) begin
      traffic_voqs[slice].delete();
      traffic_voqs[slice].push_back(short_voq[slice]);
      traffic_min_words[slice] = (slice % 2 == 0) ? 3 : 2;
      traffic_max_words[slice] = traffic_min_words[slice];
      traffic_on[slice] = 1'b1;
      state[slice] = 0;
      since[slice] = core_cycle + 200;
      left[slice] = STARVE_CELLS;
      longest[slice] = 0;
    end

    // per slice: resting until since, cell queued, cell stored since its acceptance, finished
    next_topup = core_cycle + 200;
    waited = 0;
    do begin
      @(posedge core_clk);
      #(core_period_ns / 2.0);
      waited++;
      if (core_cycle >= next_topup) begin
        for (int slice = 0; slice < slices; slice++) begin
          lane = lane_of(slice, short_voq[slice]);
          if (balance_high[lane] + TOPUP_BYTES <= BALANCE_MAX) begin
            inject_grant(grant_word(slice, short_voq[slice], TOPUP_BYTES));
          end
        end
        next_topup += 200;
      end
      done = 1'b1;
      for (int slice = 0; slice < slices; slice++) begin
        lane = lane_of(slice, long_voq[slice]);
        case (state[slice])
          0: begin
            if (left[slice] == 0) begin
              state[slice] = 3;
            end else if (core_cycle >= since[slice]) begin
              long_id[slice] = queue_cell(slice, long_voq[slice], 8, 0);
              state[slice] = 1;
            end
          end
          1: begin
            if (cell_table.exists(long_id[slice])) begin
              since[slice] = cell_table[long_id[slice]].eop_cycle;
              state[slice] = 2;
            end
          end
          2: begin
            if (voq_queue[lane].size() == 0) begin
              if (core_cycle - since[slice] > longest[slice]) begin
                longest[slice] = int'(core_cycle - since[slice]);
              end
              left[slice]--;
              since[slice] = core_cycle + random_range(0, 200);
              state[slice] = 0;
            end else if (core_cycle - since[slice] > STARVE_BOUND) begin
              fail($sformatf("slice %0d VOQ %0d: an eight-word cell with %0d bytes of credit still waits %0d cycles after its acceptance while VOQ %0d sends (eligible VOQs are served in round-robin order)",
                             slice, long_voq[slice], granted[lane] - sent_bytes[lane], core_cycle - since[slice], short_voq[slice]));
              longest[slice] = int'(core_cycle - since[slice]);
              state[slice] = 3;
            end
          end
          default: ;
        endcase
        done &= (state[slice] == 3);
      end
    end while (!done && waited < 40000);
    if (!done) begin
      fail("bench: the cells of the starved VOQs were not all placed");
    end
    stop_traffic();
    for (int slice = 0; slice < slices; slice++) begin
      set_deaf(slice, short_voq[slice], 1'b0);
      $display("slice %0d, adapter of %0d words, cells of VOQ %0d: %0d of %0d sent, longest wait %0d cycles, bound %0d",
               slice, adapter_space[slice], long_voq[slice], STARVE_CELLS - left[slice], STARVE_CELLS, longest[slice],
               STARVE_BOUND);
    end
    // the fabric never answers A's requests
    held_grants.delete();
    wait_drained(8000, "the starved VOQs");
    final_checks = 1'b1;
  endtask

  // adapters of 255 words and more, announced whole after a core reset

  task automatic test_link_credit();
    int spaces [SLICES];
    int held;
    int waited;
    int cells;
    logic busy;
    int slices;

    slices = SLICES;
    spaces = '{255, 256, 257, 300, 511, 512, 1024, 4096};
    for (int slice = 0; slice < slices; slice++) begin
      adapter_space[slice] = spaces[slice];
    end
    restart_adapters("the core reset for adapters of 255 to 4096 words");
    waited = 0;
    do begin
      @(posedge core_clk);
      busy = 1'b0;
      for (int slice = 0; slice < slices; slice++) begin
        busy |= announce_left[slice] != 0;
      end
      waited++;
    end while (busy && waited < 5000);

    for (int slice = 0; slice < slices; slice++) begin
      for (int voq = 1; voq <= 4; voq++) begin
        inject_grant(grant_word(slice, voq, 8000));
      end
    end
    wait_grants_landed();
    cells = 64;
    for (int count = 0; count < cells; count++) begin
      for (int slice = 0; slice < slices; slice++) begin
        void'(queue_cell(slice, 1 + count % 4, random_range(2, 8), random_range(0, 31)));
      end
    end

    waited = 0;
    do begin
      @(posedge core_clk);
      busy = 1'b0;
      for (int slice = 0; slice < slices; slice++) begin
        busy |= slice_backlog(slice) != 0 || drive_queue[slice].size() != 0 || tx_active[slice];
      end
      waited++;
    end while (busy && waited < 4000);
    busy = 1'b0;
    for (int slice = 0; slice < slices; slice++) begin
      held = slice_backlog(slice);
      if (held != 0 || drive_queue[slice].size() != 0) begin
        fail($sformatf("slice %0d: %0d of %0d cells sent in %0d cycles with an adapter of %0d words that returned %0d credit pulses (a cell starts once the link credit count covers its words)",
                       slice, cells - held, cells, waited, adapter_space[slice], adapter_pulses[slice]));
        busy = 1'b1;
      end
    end
    // cells that can never leave end the phase here, and the next phase's reset clears them
    if (busy) begin
      return;
    end
    wait_drained(1000, "the cells on large adapters");
    final_checks = 1'b1;
  endtask

  // a cell accepted around its VOQ's sweep visit after a fab_clk reset, and sent before the visit ends

  // Each slice's sweep reaches a VOQ two core cycles later for each slice position away from the hub, so
  // the delays of a slice are shifted by this much. They cover the visit of VOQ 73 with a cycle to spare
  // on either side.
  localparam int SWEEP_SKEW [SLICES] = '{6, 4, 2, 0, 0, 2, 4, 6};

  task automatic test_sweep_request();
    int voq;
    int lane;
    int length [SLICES];
    int aimed [SLICES];
    longint target [SLICES];
    logic queued [SLICES];
    int unsigned id [SLICES];
    int misses [SLICES];
    string missed_at [SLICES];
    int first_delay;
    int last_delay;
    int placed;
    logic waiting;
    int slices;

    slices = SLICES;
    voq = 73;
    first_delay = 223;
    last_delay = 228;
    configure_list('{ADDR_LAPSE_LIMIT, ADDR_LAPSE_PRESCALE, ADDR_QUANTUM}, '{127, 16'hFFFF, 352});
    // the fabric keeps back its answers, so the balance is 300 bytes at every reset
    for (int slice = 0; slice < slices; slice++) begin
      set_deaf(slice, voq, 1'b1);
      inject_grant(grant_word(slice, voq, 300));
      misses[slice] = 0;
      missed_at[slice] = "";
    end
    wait_grants_landed();
    watch_sends = 1'b1;

    for (int delay = first_delay; delay <= last_delay; delay++) begin
      fab_reset_pulse(18);

      // the driver loads a word on the edge after the cell is queued, so the last word is taken on edge
      // target + 1 + length
      for (int slice = 0; slice < slices; slice++) begin
        aimed[slice] = delay + SWEEP_SKEW[slice];
        length[slice] = 2 + aimed[slice] % 7;
        target[slice] = fab_rise_core + aimed[slice] - length[slice] - 1;
        queued[slice] = 1'b0;
      end
      placed = 0;
      while (placed < slices) begin
        @(posedge core_clk);
        #(core_period_ns / 2.0);
        for (int slice = 0; slice < slices; slice++) begin
          if (!queued[slice] && core_cycle >= target[slice]) begin
            id[slice] = queue_cell(slice, voq, length[slice], 0);
            queued[slice] = 1'b1;
            placed++;
          end
        end
      end

      // the request leaves once the sweep is over
      do begin
        @(posedge core_clk);
        waiting = 1'b0;
        for (int slice = 0; slice < slices; slice++) begin
          waiting |= seen_req[lane_of(slice, voq)] < cfg_quantum || !sent_at.exists(id[slice]);
        end
      end while (waiting && core_cycle < fab_rise_core + SWEEP_CYCLES);
      fab_cycles(16);

      for (int slice = 0; slice < slices; slice++) begin
        lane = lane_of(slice, voq);
        if (!sent_at.exists(id[slice])) begin
          fail($sformatf("slice %0d VOQ %0d: cell %0d with credit not sent around the sweep", slice, voq, id[slice]));
          continue;
        end
        if (accepted_at[id[slice]] - fab_rise_core != aimed[slice]) begin
          fail($sformatf("bench: slice %0d cell taken %0d cycles after fab_rst_n rose, aimed at %0d", slice,
                         accepted_at[id[slice]] - fab_rise_core, aimed[slice]));
        end
        if (seen_req[lane] != cfg_quantum) begin
          fail($sformatf("slice %0d VOQ %0d: %0d bytes requested for a %0d-byte cell taken %0d core cycles after fab_rst_n rose, with a balance of 300 bytes the request rule gives %0d",
                         slice, voq, seen_req[lane], cell_bytes(length[slice], 0), aimed[slice], cfg_quantum));
          misses[slice]++;
          missed_at[slice] = $sformatf("%s %0d", missed_at[slice], aimed[slice]);
        end
        // the cell's bytes are granted back for the next case
        inject_grant(grant_word(slice, voq, cell_bytes(length[slice], 0)));
      end
      wait_grants_landed();
    end

    watch_sends = 1'b0;
    for (int slice = 0; slice < slices; slice++) begin
      $display("slice %0d VOQ %0d: %0d of %0d cells around the sweep without a request%s", slice, voq, misses[slice],
               last_delay - first_delay + 1, missed_at[slice]);
      set_deaf(slice, voq, 1'b0);
    end
    held_grants.delete();
    wait_drained(1000, "the cells around the sweep");
    final_checks = 1'b1;
  endtask

  // rx_ready near a full buffer after a framing drop, and with a send and a refusal freeing words in one edge

  task automatic test_ready_reserve();
    int fill_voq;
    int open_voq;
    int more_voq;
    int refused_voq;
    int send_voq;
    int unsigned id;
    int count;
    int fill_cells;
    int more_cells;
    int pairs;
    int held_voqs;
    int slices;

    slices = SLICES;
    configure_list('{ADDR_LAPSE_LIMIT, ADDR_LAPSE_PRESCALE}, '{127, 16'hFFFF});

    // 251 words of one VOQ, two words of an open cell, then a sop that drops it for framing, then more cells;
    // nothing leaves, so the buffer must fill to the last word
    fill_voq = 12;
    open_voq = 13;
    more_voq = 14;
    fill_cells = 31;
    more_cells = 4;
    for (int slice = 0; slice < slices; slice++) begin
      slice_frozen[slice] = 1'b1;
      for (int voq = 0; voq < VOQS; voq++) begin
        set_deaf(slice, voq, 1'b1);
      end
      for (count = 0; count < fill_cells; count++) begin
        void'(queue_cell(slice, fill_voq, 8, 0));
      end
      void'(queue_cell(slice, fill_voq, 3, 0));
      id = next_id++;
      queue_word(slice, 1'b1, 1'b0, 0, open_voq, id, 0);
      queue_word(slice, 1'b0, 1'b0, 0, open_voq, id, 1);
      for (count = 0; count < more_cells; count++) begin
        void'(queue_cell(slice, more_voq, 8, 0));
      end
    end
    core_cycles(400);
    for (int slice = 0; slice < slices; slice++) begin
      if (expect_count[slice][DROP_FRAMING] != 1) begin
        fail($sformatf("bench: %0d framing drops generated on slice %0d", expect_count[slice][DROP_FRAMING], slice));
      end
      if (words_in_use(slice) != BUFFER_WORDS || drive_queue[slice].size() == 0) begin
        fail($sformatf("slice %0d: %0d words stored after a framing drop near a full buffer, with the sender holding rx_valid high and nothing leaving; expected all %0d",
                       slice, words_in_use(slice), BUFFER_WORDS));
      end
      slice_frozen[slice] = 1'b0;
      for (int voq = 0; voq < MAX_VOQS; voq++) begin
        set_deaf(slice, voq, 1'b0);
      end
    end
    release_held();
    wait_drained(4000, "the fill after a framing drop");

    // 240 words held without credit, then eight-word cells of a VOQ with credit between refused cells of a
    // VOQ at the depth limit, so that sends and refusals free two words in one edge near a full buffer
    configure_list('{ADDR_DEPTH_LIMIT}, '{1024});
    refused_voq = 30;
    send_voq = 40;
    pairs = 30;
    held_voqs = 7;
    for (int slice = 0; slice < slices; slice++) begin
      inject_grant(grant_word(slice, send_voq, 30000));
      double_frees[slice] = 0;
    end
    wait_grants_landed();
    for (int slice = 0; slice < slices; slice++) begin
      for (int voq = 20; voq < 20 + held_voqs; voq++) begin
        set_deaf(slice, voq, 1'b1);
        for (count = 0; count < ((voq < 19 + held_voqs) ? 4 : 2); count++) begin
          void'(queue_cell(slice, voq, 8, 0));
        end
      end
      set_deaf(slice, refused_voq, 1'b1);
      lane_frozen[lane_of(slice, refused_voq)] = 1'b1;
      for (count = 0; count < more_cells; count++) begin
        void'(queue_cell(slice, refused_voq, 8, 0));
      end
      for (count = 0; count < pairs; count++) begin
        void'(queue_cell(slice, send_voq, 8, 0));
        void'(queue_cell(slice, refused_voq, random_range(2, 7), random_range(0, 31)));
      end
    end
    wait_senders_idle(4000, "the sends between refusals");
    core_cycles(40);
    for (int slice = 0; slice < slices; slice++) begin
      $display("slice %0d: %0d edges freed two words within 8 words of a full buffer, %0d refusals", slice,
               double_frees[slice], expect_count[slice][DROP_LIMIT]);
      if (double_frees[slice] == 0) begin
        fail($sformatf("bench: slice %0d freed no two words in one edge near a full buffer", slice));
      end
      lane_frozen[lane_of(slice, refused_voq)] = 1'b0;
      set_deaf(slice, refused_voq, 1'b0);
      for (int voq = 20; voq < 20 + held_voqs; voq++) begin
        set_deaf(slice, voq, 1'b0);
      end
    end
    release_held();
    wait_drained(4000, "the sends between refusals");
    final_checks = 1'b1;
  endtask

  // bench settings that a run may change, restored before each phase
  function automatic void run_defaults();
    fabric_answer = 1'b1;
    fabric_hold_all = 1'b0;
    fabric_pause = 1'b0;
    fabric_delay = 4;
    grant_chunk = 32767;
    grant_gap_pct = 0;
    filler_on = 1'b0;
    filler_grant = 32'h0;
    req_ready_pct = 100;
    req_hold_low = 1'b0;
    probe_armed = 1'b0;
    probe_accepted = 1'b0;
    probe_done = 1'b0;
    probe_data = 32'h0;
    probe_accept_time = 0.0;
    probe_first_edge = -1;
    probe_slice = 0;
    probe_voq = 0;
    probe_count = 0;
    window_on = 1'b0;
    window_start = 0;
    window_end = 0;
    watch_sends = 1'b0;
    final_checks = 1'b0;
    request_lane = -1;
    request_accept_time = -1.0;
    request_seen_time = -1.0;
    for (int slice = 0; slice < SLICES; slice++) begin
      rx_gap_pct[slice] = 0;
      rx_every[slice] = 1;
      slice_frozen[slice] = 1'b0;
      saw_backpressure[slice] = 1'b0;
      traffic_on[slice] = 1'b0;
      traffic_voqs[slice].delete();
      traffic_min_words[slice] = 2;
      traffic_max_words[slice] = 8;
      adapter_space[slice] = ADAPTER_WORDS;
      credit_lag[slice] = 0;
      double_frees[slice] = 0;
      drain_pct[slice] = 100;
      header_drop_ok[slice] = 1'b0;
      leave_bound[slice] = 0;
      window_words[slice] = 0;
      gapless_on[slice] = 1'b0;
      gapless_idle[slice] = 0;
      gapless_words[slice] = 0;
      tx_id[slice] = 0;
      tx_index[slice] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      deaf[lane] = 1'b0;
    end
  endfunction

  // both domains go into reset between the phases of a run, each edge after its own clock
  task automatic hold_resets();
    @(posedge core_clk);
    #(DRIVE_SKEW);
    core_rst_n = 1'b0;
    core_down = 1'b1;
    core_fall_cycle = core_cycle;
    @(posedge fab_clk);
    #(DRIVE_SKEW);
    fab_rst_n = 1'b0;
    fab_down = 1'b1;
    fab_fall_cycle = fab_cycle;
    grant_queue.delete();
    held_grants.delete();
  endtask

  // main

  initial begin : main
    string phases [$];

    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    gnt_valid = 1'b0;
    gnt_data = 32'h0;
    req_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    scan_en = 1'b0;
    scan_in = 16'h0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    random_state = (seed * 32'h9E3779B1) ^ 32'h2545F491;
    if (random_state == 0) begin
      random_state = 32'h1;
    end

    error_count = 0;
    first_error = "";
    core_cycle = 0;
    fab_cycle = 0;
    next_id = 1;
    core_down = 1'b1;
    fab_down = 1'b1;
    core_fall_cycle = 0;
    core_rise_cycle = 0;
    fab_fall_cycle = 0;
    fab_rise_cycle = 0;
    fab_rise_core = 0;
    gnt_valid_drive = 1'b0;
    gnt_data_drive = 32'h0;
    req_ready_drive = 1'b0;
    last_request_fab = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      rx_valid[slice] = 1'b0;
      rx_data[slice] = '0;
      rx_sop[slice] = 1'b0;
      rx_eop[slice] = 1'b0;
      rx_empty[slice] = 5'd0;
      rx_tag[slice] = 16'h0;
      tx_credit[slice] = 1'b0;
      drive_word[slice] = '0;
      drive_valid[slice] = 1'b0;
      credit_pulse[slice] = 1'b0;
      adapter_fill[slice] = 0;
      adapter_pulses[slice] = 0;
      adapter_words[slice] = 0;
      announce_left[slice] = ADAPTER_WORDS;
    end
    core_epoch();

    // a run of several phases
    case (test_name)
      "resets": begin
        phases.push_back("core_reset");
        phases.push_back("fab_reset");
      end
      "port_rules": begin
        phases.push_back("header_order");
        phases.push_back("starved_voq");
        phases.push_back("link_credit");
        phases.push_back("sweep_request");
        phases.push_back("ready_reserve");
      end
      default: phases.push_back(test_name);
    endcase

    $display("run %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period_ns);
    foreach (phases[index]) begin
      phase_name = phases[index];
      phase_errors = 0;
      phase_first_error = "";
      phase_deadline = $realtime + WATCHDOG_NS;
      if (index > 0) begin
        hold_resets();
      end
      run_defaults();
      if (phases.size() > 1) begin
        $display("phase %s at %0.3f ns", phase_name, $realtime);
      end
      start_up();
      case (phase_name)
        "workload": test_workload();
        "latency": test_latency();
        "core_reset": test_core_reset();
        "fab_reset": test_fab_reset();
        "trims": test_trims();
        "limits": test_limits();
        "backpressure": test_backpressure();
        "saturation": test_saturation();
        "ahb": test_ahb();
        "review": test_review();
        "headers": test_headers();
        "idle_voqs": test_idle_voqs();
        "header_order": test_header_order();
        "starved_voq": test_starved_voq();
        "link_credit": test_link_credit();
        "sweep_request": test_sweep_request();
        "ready_reserve": test_ready_reserve();
        default: fail($sformatf("no run or phase is named %s", phase_name));
      endcase
      // one call site for the phases that end here keeps the bench's main process smaller
      if (final_checks) begin
        check_requests(phase_name);
        check_counters(phase_name);
      end
      if (phases.size() > 1) begin
        if (phase_errors == 0) begin
          $display("phase %s passed", phase_name);
        end else begin
          $display("phase %s failed, %0d errors, the first: %s", phase_name, phase_errors, phase_first_error);
        end
      end
    end
    finish_run();
  end

endmodule
