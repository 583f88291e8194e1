module fpi_tb;

  import fpi_tb_model::*;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_TILE_COUNT = 8'h0C;
  localparam logic [7:0] ADDRESS_DENSE_COUNT = 8'h10;
  localparam logic [7:0] ADDRESS_RESULT_COUNT = 8'h14;
  localparam logic [7:0] ADDRESS_BUSY_CYCLES = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h4650_1001;

  localparam int STATUS_TILE_ACTIVE = 0;
  localparam int STATUS_DENSE_OPEN = 1;
  localparam int STATUS_IN_RESET = 2;
  localparam int STATUS_CELL_ORDER = 8;
  localparam int STATUS_PARITY_FULL = 9;
  localparam int STATUS_FEATURE_LENGTH = 10;
  localparam int STATUS_LOAD_USER = 11;
  localparam int STATUS_TILE_FULL = 12;

  // edges counted from an event
  localparam int WRITE_END_EDGES = 7;
  localparam int RESET_CLEAR_CYCLES = 6;
  localparam int RESET_HOLD_EDGES = 4;
  localparam int RESET_RELEASE_CYCLES = 10;
  localparam int NEVER = 32'h7FFF_FFFF;

  localparam int VECTOR_LOAD_DEPTH = 32768;
  localparam int VECTOR_DENSE_DEPTH = 8192;
  localparam int VECTOR_RESULT_DEPTH = 32768;

  logic clk;
  logic rst_n;
  logic axil_rst_n;
  logic test_mode;
  logic scan_en;
  logic [23:0] scan_in;
  wire [23:0] scan_out;
  wire axil_phase;

  logic [31:0] s_dense_tdata;
  logic s_dense_tlast;
  logic s_dense_tvalid;
  wire s_dense_tready;

  logic [127:0] s_load_tdata;
  logic s_load_tuser;
  logic s_load_tlast;
  logic s_load_tvalid;
  wire s_load_tready;

  wire [127:0] m_result_tdata;
  wire [7:0] m_result_tuser;
  wire m_result_tlast;
  wire m_result_tvalid;
  logic m_result_tready;

  logic [7:0] s_axil_awaddr;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [7:0] s_axil_araddr;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;

  fpi_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .axil_phase(axil_phase),
    .s_dense_tdata(s_dense_tdata),
    .s_dense_tlast(s_dense_tlast),
    .s_dense_tvalid(s_dense_tvalid),
    .s_dense_tready(s_dense_tready),
    .s_load_tdata(s_load_tdata),
    .s_load_tuser(s_load_tuser),
    .s_load_tlast(s_load_tlast),
    .s_load_tvalid(s_load_tvalid),
    .s_load_tready(s_load_tready),
    .m_result_tdata(m_result_tdata),
    .m_result_tuser(m_result_tuser),
    .m_result_tlast(m_result_tlast),
    .m_result_tvalid(m_result_tvalid),
    .m_result_tready(m_result_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready)
  );

  fpi_reference model;

  string test_name;
  real period_ns;
  int unsigned seed;
  longint unsigned random_state;
  int cycle;
  bit axil_edge;
  int cycle_limit;
  int errors;
  event sampled;
  bit finished;
  bit monitoring;
  bit axil_monitoring;

  // values driven at the next falling edge
  logic rst_n_drive;
  logic axil_rst_n_drive;
  logic test_mode_drive;
  logic load_valid;
  logic [129:0] load_beat;
  logic dense_valid;
  logic [32:0] dense_beat;
  logic result_ready;
  logic axil_awvalid;
  logic [7:0] axil_awaddr;
  logic axil_wvalid;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bready;
  logic axil_arvalid;
  logic [7:0] axil_araddr;
  logic axil_rready;

  // driver queues and knobs
  logic [129:0] load_queue [$];
  logic [32:0] dense_queue [$];
  int load_gap;
  // idle cycles after a feature beat of each group, and one more after every
  // sixteenth feature beat while load_drift is set
  int load_pause [0:3];
  bit load_drift;
  int load_idle_left;
  int dense_gap;
  int result_gap;
  int result_stall_percent;
  int result_stall_length;
  int result_stall_left;
  int axil_gap;

  // drivers hold back a transfer until these edges, the result sink only
  // for the last beat of a point
  int load_hold_until;
  int dense_hold_until;
  int result_hold_until;
  int read_hold_until;

  // tile under construction
  logic [23:0] tile_points [$];
  logic [127:0] tile_features [$];
  logic [32:0] tile_dense [$];

  // scoreboard
  neighbour_record expected_points [$];
  int expected_group;
  bit result_waiting;
  logic [136:0] result_waiting_beat;
  bit constant_field;
  logic [127:0] constant_field_beat [0:3];
  int result_beats;

  // tile timeline, edges of the current tile
  int tile_number;
  bit tile_dense_closed;
  int tile_coordinates_edge;
  int tile_features_edge;
  int tile_dense_ready_edge;
  int tile_first_dense_edge;
  int tile_last_result_edge;
  int previous_last_result_edge;
  int previous_features_edge;

  // history, one entry per tile: the edge of its first beat, the edges
  // within which it ends (-1 until known), and the core reset that cut it
  int history_start [$];
  int history_coordinates [$];
  int history_dense_ready [$];
  int history_last_dense [$];
  int history_end_low [$];
  int history_end_high [$];
  int history_cut [$];

  // counter and sticky events
  int counter_clear_edges [$];
  int dense_edges [$];
  int result_edges [$];
  int result_beat_edges [$];
  int sticky_event_edges [$];
  int sticky_event_bits [$];
  int sticky_event_tiles [$];
  bit sticky_event_features [$];
  int sticky_clear_edges [$];
  int sticky_clear_bits [$];
  int sticky_doubt_edges [$];
  int sticky_doubt_bits [$];
  int counter_doubt_edge;
  int core_reset_edges [$];
  int core_release_edges [$];
  int core_ready_edges [$];
  int dense_phase_count [0:1];
  int result_phase_count [0:1];

  // reset state
  bit core_in_reset;
  int core_reset_edge;
  int core_release_edge;
  bit core_release_watch;
  bit axil_in_reset;
  int axil_edges_since_release;
  bit axil_release_watch;
  int joint_reset_edge;
  int joint_release_edge;
  bit joint_active;
  bit phase_checking;
  logic previous_phase;
  bit registers_checked;
  int last_progress_edge;
  realtime clk_edge_time;
  bit clk_edge_axil;

  // axi4-lite master
  typedef struct packed {
    logic [7:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [3:0] address_delay;
    logic [3:0] data_delay;
  } write_request;

  write_request write_queue [$];
  int write_requested;
  int write_finished;
  int write_phase;
  write_request write_current;
  int write_address_edge;
  int write_data_edge;
  int write_response_due;
  bit write_lost [int];
  logic [7:0] read_queue [$];
  int read_requested;
  int read_finished;
  int read_phase;
  logic [7:0] read_address;
  int read_address_edge;
  int read_response_due;
  logic [31:0] read_data [int];
  bit read_lost [int];
  int read_edge [int];
  bit background_reads;
  bit background_writes;
  bit response_hold;
  bit valid_lag;
  bit write_release_watch;

  // file vectors
  bit vectors_active;
  logic [31:0] vector_sizes [0:2];
  logic [31:0] vector_status [0:63];
  logic [129:0] vector_load [0:VECTOR_LOAD_DEPTH - 1];
  logic [32:0] vector_dense [0:VECTOR_DENSE_DEPTH - 1];
  logic [136:0] vector_result [0:VECTOR_RESULT_DEPTH - 1];
  int vector_result_count;
  int vector_result_index;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0t ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic int max_edge(input int a, input int b);
    return a > b ? a : b;
  endfunction

  function automatic int min_edge(input int a, input int b);
    return a < b ? a : b;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic bit random_percent(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // clock and input timing: inputs change at the falling edge and are
  // sampled, with the outputs, at the rising edge
  task automatic run_clock();
    int period_ps;
    real high_ns;
    real low_ns;
    period_ps = int'(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  endtask

  always @(negedge clk) begin
    rst_n = rst_n_drive;
    axil_rst_n = axil_rst_n_drive;
    test_mode = test_mode_drive;
    s_load_tvalid = load_valid;
    s_load_tlast = load_beat[129];
    s_load_tuser = load_beat[128];
    s_load_tdata = load_beat[127:0];
    s_dense_tvalid = dense_valid;
    s_dense_tlast = dense_beat[32];
    s_dense_tdata = dense_beat[31:0];
    m_result_tready = result_ready;
    s_axil_awvalid = axil_awvalid;
    s_axil_awaddr = axil_awaddr;
    s_axil_wvalid = axil_wvalid;
    s_axil_wdata = axil_wdata;
    s_axil_wstrb = axil_wstrb;
    s_axil_bready = axil_bready;
    s_axil_arvalid = axil_arvalid;
    s_axil_araddr = axil_araddr;
    s_axil_rready = axil_rready;
  end

  always @(posedge clk) begin
    cycle++;
    axil_edge = axil_phase === 1'b1;
    clk_edge_time = $realtime;
    clk_edge_axil = axil_edge;
    check_phase();
    check_reset_gating();

    // outputs mean nothing before the first reset
    if (monitoring) begin
      watch_core_release();
      watch_load();
      watch_dense();
      watch_result();
      watch_tile_end();
      if (axil_edge && axil_monitoring)
        step_axil_master();
      step_load_driver();
      step_dense_driver();
      step_result_sink();
    end
    check_watchdog();
    -> sampled;
  end

  // The read data register is clocked by clk for a value from before the
  // axil_clk edge, and its paths to the AXI4-Lite side are timed over two core
  // cycles. It must therefore change only on a clk edge that ends a cycle with
  // axil_phase at 1, in the time step of that edge.
  always @(s_axil_rdata) begin
    if (monitoring && !($realtime == clk_edge_time && clk_edge_axil))
      fail($sformatf("s_axil_rdata changed to %08h %s", s_axil_rdata,
                     $realtime == clk_edge_time ? "on a clk edge that is not an axil_clk edge" : "between clk edges"));
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(sampled);
  endtask

  task automatic wait_axil_edge();
    @(sampled);
    while (!axil_edge)
      @(sampled);
  endtask

  // phase rhythm, held at 0 while the divider is held clear by a joint reset
  function automatic void check_phase();
    if (phase_checking) begin
      if (joint_active) begin
        if (cycle >= joint_reset_edge + 4 && axil_phase !== 1'b0)
          fail("axil_phase is not 0 during a joint reset");
      end else if (cycle > joint_release_edge + 4) begin
        if (axil_phase === previous_phase)
          fail("axil_phase did not alternate");
      end
    end
    previous_phase = axil_phase;
  endfunction

  // no port accepts a transfer while its domain is in reset
  function automatic void check_reset_gating();
    if (rst_n === 1'b0) begin
      if (s_dense_tready !== 1'b0)
        fail("s_dense_tready is not 0 during the core reset");
      if (s_load_tready !== 1'b0)
        fail("s_load_tready is not 0 during the core reset");
      if (m_result_tvalid !== 1'b0)
        fail("m_result_tvalid is not 0 during the core reset");
    end
    if (axil_rst_n === 1'b0) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
        fail("an AXI4-Lite ready is not 0 during the AXI4-Lite reset");
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail("bvalid or rvalid is not 0 during the AXI4-Lite reset");
    end
  endfunction

  function automatic void check_watchdog();
    bit pending;
    pending = load_queue.size() > 0 || dense_queue.size() > 0 || expected_points.size() > 0
              || write_phase != 0 || read_phase != 0;
    if (!pending || core_in_reset)
      last_progress_edge = cycle;
    if (cycle - last_progress_edge > 20000) begin
      fail($sformatf("no progress for 20000 cycles (load %0d, dense %0d, results %0d, write %0d, read %0d)",
                     load_queue.size(), dense_queue.size(), expected_points.size(), write_phase, read_phase));
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail("watchdog: cycle limit reached");
      finish_run();
    end
  endfunction

  // first edge with the load ready up after a core reset release
  function automatic void watch_core_release();
    int last;
    last = core_ready_edges.size() - 1;
    if (last < 0 || core_release_edges[last] < 0 || core_ready_edges[last] >= 0)
      return;
    if (s_load_tready === 1'b1) begin
      core_ready_edges[last] = cycle;
    end else if (cycle > core_release_edges[last] + RESET_RELEASE_CYCLES + 1) begin
      fail("s_load_tready did not rise within 10 cycles of the core reset release");
      core_ready_edges[last] = NEVER;
    end
  endfunction

  // load stream
  function automatic void watch_load();
    int events;
    bit feature_beat;
    if (!(s_load_tvalid === 1'b1 && s_load_tready === 1'b1))
      return;
    last_progress_edge = cycle;
    if (core_in_reset) begin
      fail("load beat accepted during the core reset");
      return;
    end
    if (core_release_watch) begin
      core_release_watch = 0;
      if (cycle < core_release_edge + 3)
        fail($sformatf("load port accepted a beat %0d cycles after the core reset release", cycle - core_release_edge));
    end
    if (model.section == SECTION_LOADED) begin
      fail("load beat accepted before the current tile ended");
      return;
    end
    feature_beat = model.section == SECTION_FEATURES;
    events = model.load_beat(s_load_tlast, s_load_tuser, s_load_tdata);
    if ((events & EVENT_TILE_START) != 0)
      start_tile();
    if ((events & EVENT_TOO_MANY_POINTS) != 0)
      sticky_event(STATUS_TILE_FULL, feature_beat);
    if ((events & EVENT_CELL_ORDER) != 0)
      sticky_event(STATUS_CELL_ORDER, feature_beat);
    if ((events & EVENT_PARITY_FULL) != 0)
      sticky_event(STATUS_PARITY_FULL, feature_beat);
    if ((events & EVENT_FEATURE_LENGTH) != 0)
      sticky_event(STATUS_FEATURE_LENGTH, feature_beat);
    if ((events & EVENT_LOAD_USER) != 0)
      sticky_event(STATUS_LOAD_USER, feature_beat);
    if ((events & EVENT_COORDINATES_DONE) != 0) begin
      tile_coordinates_edge = cycle;
      history_coordinates[history_coordinates.size() - 1] = cycle;
    end
    if ((events & EVENT_FEATURES_DONE) != 0)
      tile_features_edge = cycle;
  endfunction

  // the previous tile ended before this beat was accepted
  function automatic void start_tile();
    int previous;
    previous = history_start.size() - 1;
    if (previous >= 0 && history_cut[previous] == NEVER && history_end_low[previous] >= 0) begin
      if (cycle <= history_end_low[previous])
        fail($sformatf("first beat of a tile accepted on cycle %0d, before the previous tile could end on cycle %0d",
                       cycle, history_end_low[previous]));
      else if (history_end_high[previous] >= cycle)
        history_end_high[previous] = cycle - 1;
    end
    tile_number++;
    tile_dense_closed = 0;
    tile_coordinates_edge = -1;
    tile_features_edge = -1;
    tile_dense_ready_edge = -1;
    tile_first_dense_edge = -1;
    tile_last_result_edge = -1;
    history_start.push_back(cycle);
    history_coordinates.push_back(-1);
    history_dense_ready.push_back(-1);
    history_last_dense.push_back(-1);
    history_end_low.push_back(-1);
    history_end_high.push_back(-1);
    history_cut.push_back(NEVER);
  endfunction

  function automatic void sticky_event(input int status_bit, input bit feature_beat);
    sticky_event_edges.push_back(cycle);
    sticky_event_bits.push_back(status_bit);
    sticky_event_tiles.push_back(history_start.size() - 1);
    sticky_event_features.push_back(feature_beat);
  endfunction

  // dense stream
  function automatic void watch_dense();
    neighbour_record record;
    if (model.section != SECTION_IDLE && tile_coordinates_edge >= 0 && tile_dense_ready_edge < 0
        && s_dense_tready === 1'b1 && !tile_dense_closed) begin
      tile_dense_ready_edge = cycle;
      history_dense_ready[history_dense_ready.size() - 1] = cycle;
    end
    if (!(s_dense_tvalid === 1'b1 && s_dense_tready === 1'b1))
      return;
    last_progress_edge = cycle;
    if (core_in_reset) begin
      fail("dense point accepted during the core reset");
      return;
    end
    if (!model.accepts_dense() || tile_coordinates_edge < 0 || tile_coordinates_edge >= cycle || tile_dense_closed) begin
      fail("dense point accepted while no coordinate section was written for it");
      return;
    end
    record = model.find_neighbours({s_dense_tlast, s_dense_tdata});
    expected_points.push_back(record);
    dense_edges.push_back(cycle);
    dense_phase_count[axil_edge]++;
    if (tile_first_dense_edge < 0)
      tile_first_dense_edge = cycle;
    if (s_dense_tlast) begin
      tile_dense_closed = 1;
      history_last_dense[history_last_dense.size() - 1] = cycle;
    end
  endfunction

  // result stream
  function automatic void watch_result();
    neighbour_record record;
    logic [127:0] data;
    logic expected_last;
    int problem;
    if (result_waiting && rst_n === 1'b1) begin
      if (m_result_tvalid !== 1'b1)
        fail("m_result_tvalid fell before the beat was taken");
      else if ({m_result_tlast, m_result_tuser, m_result_tdata} !== result_waiting_beat)
        fail("result beat changed before it was taken");
    end
    result_waiting = m_result_tvalid === 1'b1 && m_result_tready !== 1'b1 && rst_n === 1'b1;
    result_waiting_beat = {m_result_tlast, m_result_tuser, m_result_tdata};
    if (!(m_result_tvalid === 1'b1 && m_result_tready === 1'b1))
      return;
    last_progress_edge = cycle;
    if (core_in_reset) begin
      fail("result beat sent during the core reset");
      return;
    end
    if (expected_points.size() == 0) begin
      fail($sformatf("unexpected result beat, tag %02h", m_result_tuser));
      return;
    end
    record = expected_points[0];
    data = model.result_beat(record, expected_group, problem);
    expected_last = record.last && expected_group == 3;
    if (problem == 1)
      fail("bench: a chosen neighbour has no known feature word");
    if (problem == 2)
      fail($sformatf("result of tag %02h sent before the features of its neighbours were loaded", record.tag));
    if (m_result_tdata !== data || m_result_tuser !== record.tag || m_result_tlast !== expected_last)
      fail($sformatf("result beat %0d group %0d: expected last %0d tag %02h data %032h, seen last %0d tag %02h data %032h (neighbours %0d: %0d/%0d %0d/%0d %0d/%0d)",
                     result_beats, expected_group, expected_last, record.tag, data,
                     m_result_tlast, m_result_tuser, m_result_tdata, record.count,
                     record.index[0], record.weight[0], record.index[1], record.weight[1],
                     record.index[2], record.weight[2]));
    if (constant_field && record.count != 0 && m_result_tdata !== constant_field_beat[expected_group])
      fail($sformatf("constant feature field not returned unchanged: expected %032h, seen %032h",
                     constant_field_beat[expected_group], m_result_tdata));
    if (vectors_active)
      check_vector_result(data, expected_last, record.tag);
    result_beats++;
    result_beat_edges.push_back(cycle);
    if (expected_group == 3) begin
      void'(expected_points.pop_front());
      expected_group = 0;
      result_edges.push_back(cycle);
      result_phase_count[axil_edge]++;
      if (record.last)
        tile_last_result_edge = cycle;
    end else begin
      expected_group++;
    end
  endfunction

  function automatic void check_vector_result(input logic [127:0] model_data, input logic model_last, input logic [7:0] model_tag);
    logic [136:0] seen;
    logic [136:0] model_beat;
    if (vector_result_index >= vector_result_count) begin
      fail("more result beats than result.hex holds");
      return;
    end
    seen = {m_result_tlast, m_result_tuser, m_result_tdata};
    model_beat = {model_last, model_tag, model_data};
    if (seen !== vector_result[vector_result_index])
      fail($sformatf("result beat %0d differs from result.hex: expected %035h, seen %035h",
                     vector_result_index, vector_result[vector_result_index], seen));
    if (model_beat !== vector_result[vector_result_index])
      fail($sformatf("bench model differs from result.hex at beat %0d: model %035h, file %035h",
                     vector_result_index, model_beat, vector_result[vector_result_index]));
    vector_result_index++;
  endfunction

  // A tile ends on the second edge after its last result beat, unless its
  // feature writes are still going on then. They end at most WRITE_END_EDGES
  // edges after the last feature beat, and only that case leaves a range.
  function automatic void watch_tile_end();
    int last;
    if (model.section != SECTION_LOADED || !tile_dense_closed || expected_points.size() != 0)
      return;
    last = history_start.size() - 1;
    history_end_low[last] = max_edge(tile_last_result_edge + 2, tile_features_edge + 1);
    history_end_high[last] = max_edge(tile_last_result_edge + 2, tile_features_edge + WRITE_END_EDGES);
    previous_last_result_edge = tile_last_result_edge;
    previous_features_edge = tile_features_edge;
    model.end_tile();
  endfunction

  // stream drivers
  function automatic void step_load_driver();
    if (load_valid && s_load_tready === 1'b1 && !core_in_reset) begin
      load_valid = 0;
      if (load_queue.size() > 0)
        void'(load_queue.pop_front());
      if (load_beat[128] && model.feature_beats > 0) begin
        load_idle_left = load_pause[(model.feature_beats - 1) % 4];
        if (load_drift && model.feature_beats % 16 == 0)
          load_idle_left++;
      end
    end else if (load_idle_left > 0) begin
      load_idle_left--;
    end
    if (!load_valid && !core_in_reset && load_queue.size() > 0 && load_idle_left == 0 && cycle >= load_hold_until
        && !random_percent(load_gap)) begin
      load_valid = 1;
      load_beat = load_queue[0];
    end
  endfunction

  function automatic void step_dense_driver();
    if (dense_valid && s_dense_tready === 1'b1 && !core_in_reset) begin
      dense_valid = 0;
      if (dense_queue.size() > 0)
        void'(dense_queue.pop_front());
    end
    if (!dense_valid && !core_in_reset && dense_queue.size() > 0 && cycle >= dense_hold_until && !random_percent(dense_gap)) begin
      dense_valid = 1;
      dense_beat = dense_queue[0];
    end
  endfunction

  function automatic void step_result_sink();
    if (core_in_reset) begin
      result_ready = 1;
      return;
    end
    if (cycle < result_hold_until && expected_group == 3) begin
      result_ready = 0;
      return;
    end
    if (result_stall_left > 0) begin
      result_stall_left--;
      result_ready = 0;
      return;
    end
    if (random_percent(result_stall_percent)) begin
      result_stall_left = 1 + random_below(result_stall_length);
      result_ready = 0;
      return;
    end
    result_ready = !random_percent(result_gap);
  endfunction

  // axi4-lite master, stepped on the clk edges that are axil_clk edges
  function automatic void step_axil_master();
    bit address_taken;
    bit data_taken;
    axil_edges_since_release++;
    if (write_phase == 1) begin
      if (s_axil_bvalid === 1'b1)
        fail("bvalid before its write was accepted");
      if (s_axil_awvalid && !s_axil_wvalid && s_axil_awready === 1'b1)
        fail("write address accepted without its data");
      if (s_axil_wvalid && !s_axil_awvalid && s_axil_wready === 1'b1)
        fail("write data accepted without its address");
      address_taken = axil_awvalid && s_axil_awready === 1'b1;
      data_taken = axil_wvalid && s_axil_wready === 1'b1;
      if ((address_taken || data_taken) && axil_in_reset)
        fail("AXI4-Lite write accepted during the AXI4-Lite reset");
      if ((address_taken || data_taken) && axil_edges_since_release < 4)
        fail($sformatf("AXI4-Lite write accepted on axil_clk edge %0d after the reset release", axil_edges_since_release));
      if (address_taken) begin
        axil_awvalid = 0;
        write_address_edge = cycle;
      end
      if (data_taken) begin
        axil_wvalid = 0;
        write_data_edge = cycle;
      end
      if (write_address_edge >= 0 && write_data_edge >= 0) begin
        if (write_address_edge != write_data_edge)
          fail("awready and wready did not rise together");
        register_write(write_current.address, write_current.data, write_data_edge + 2);
        write_release_watch = 0;
        write_phase = 2;
        write_response_due = cycle + 2;
        axil_bready = !response_hold && !random_percent(axil_gap);
      end else begin
        if (write_release_watch && axil_edges_since_release >= 6 && !axil_in_reset) begin
          fail("AXI4-Lite write presented at the reset release was not accepted by the sixth axil_clk edge");
          write_release_watch = 0;
        end
        if (write_current.address_delay > 0) begin
          write_current.address_delay--;
          if (write_current.address_delay == 0)
            axil_awvalid = 1;
        end
        if (write_current.data_delay > 0) begin
          write_current.data_delay--;
          if (write_current.data_delay == 0)
            axil_wvalid = 1;
        end
      end
    end else if (write_phase == 2) begin
      if (s_axil_bvalid === 1'b1 && axil_bready) begin
        if (s_axil_bresp !== 2'b00)
          fail($sformatf("bresp %0d for a write to %02h", s_axil_bresp, write_current.address));
        axil_bready = 0;
        write_phase = 0;
        write_finished++;
      end else begin
        if (cycle == write_response_due && s_axil_bvalid !== 1'b1)
          fail("bvalid did not follow in the next axil_clk cycle");
        axil_bready = !response_hold && !random_percent(axil_gap);
      end
    end else if (s_axil_bvalid === 1'b1) begin
      fail("bvalid without a write in flight");
    end
    if (write_phase == 0 && write_queue.size() == 0) begin
      axil_awvalid = 0;
      axil_wvalid = 0;
    end
    if (write_phase == 0 && write_queue.size() > 0) begin
      write_current = write_queue.pop_front();
      write_phase = 1;
      write_address_edge = -1;
      write_data_edge = -1;
      axil_awaddr = write_current.address;
      axil_wdata = write_current.data;
      axil_wstrb = write_current.strobe;
      axil_awvalid = write_current.address_delay == 0;
      axil_wvalid = write_current.data_delay == 0;
    end

    if (read_phase == 1) begin
      if (s_axil_rvalid === 1'b1)
        fail("rvalid before its read was accepted");
      if (axil_arvalid && s_axil_arready === 1'b1) begin
        if (axil_in_reset)
          fail("AXI4-Lite read accepted during the AXI4-Lite reset");
        if (axil_edges_since_release < 4)
          fail($sformatf("AXI4-Lite read accepted on axil_clk edge %0d after the reset release", axil_edges_since_release));
        axil_release_watch = 0;
        axil_arvalid = 0;
        read_address_edge = cycle;
        read_phase = 2;
        read_response_due = cycle + 2;
        axil_rready = !random_percent(axil_gap);
      end else if (axil_release_watch && axil_edges_since_release >= 6 && !axil_in_reset) begin
        fail("AXI4-Lite read presented at the reset release was not accepted by the sixth axil_clk edge");
        axil_release_watch = 0;
      end
    end else if (read_phase == 2) begin
      if (s_axil_rvalid === 1'b1 && axil_rready) begin
        if (s_axil_rresp !== 2'b00)
          fail($sformatf("rresp %0d for a read of %02h", s_axil_rresp, read_address));
        read_data[read_finished] = s_axil_rdata;
        read_lost[read_finished] = 0;
        read_edge[read_finished] = read_address_edge;
        check_read(read_address, s_axil_rdata, read_address_edge);
        axil_rready = 0;
        read_phase = 0;
        read_finished++;
      end else begin
        if (cycle == read_response_due && s_axil_rvalid !== 1'b1)
          fail("rvalid did not follow in the next axil_clk cycle");
        axil_rready = !random_percent(axil_gap);
      end
    end else if (s_axil_rvalid === 1'b1) begin
      fail("rvalid without a read in flight");
    end
    if (read_phase == 0 && read_queue.size() == 0)
      axil_arvalid = 0;
    if (read_phase == 0 && read_queue.size() > 0 && cycle >= read_hold_until) begin
      read_address = read_queue.pop_front();
      read_phase = 1;
      axil_araddr = read_address;
      axil_arvalid = 1;
    end
  endfunction

  // transactions in flight at an axi4-lite reset are lost
  function automatic void abandon_axil();
    if (write_phase == 2 && write_data_edge + 2 > cycle)
      doubt_write_action(write_data_edge + 2);
    if (write_phase != 0) begin
      write_lost[write_finished] = 1;
      write_finished++;
    end
    if (read_phase != 0) begin
      read_lost[read_finished] = 1;
      read_data[read_finished] = '0;
      read_edge[read_finished] = -1;
      read_finished++;
    end
    write_phase = 0;
    read_phase = 0;
    axil_bready = 0;
    axil_rready = 0;
    if (!valid_lag) begin
      axil_awvalid = 0;
      axil_wvalid = 0;
      axil_arvalid = 0;
    end
  endfunction

  // A write accepted but not yet acted on when the AXI4-Lite reset asserts
  // may still act on its own core edge or be lost. Its clear is taken out of
  // the expected history and held in doubt, and a later BUSY_CYCLES read
  // settles it for counters. A sticky clear in doubt leaves its bits unknown.
  function automatic void doubt_write_action(input int act_edge);
    for (int k = counter_clear_edges.size() - 1; k >= 0; k--) begin
      if (counter_clear_edges[k] == act_edge) begin
        counter_clear_edges.delete(k);
        counter_doubt_edge = act_edge;
        break;
      end
    end
    for (int k = sticky_clear_edges.size() - 1; k >= 0; k--) begin
      if (sticky_clear_edges[k] == act_edge) begin
        sticky_doubt_edges.push_back(act_edge);
        sticky_doubt_bits.push_back(sticky_clear_bits[k]);
        sticky_clear_edges.delete(k);
        sticky_clear_bits.delete(k);
        break;
      end
    end
  endfunction

  function automatic int queue_write(input logic [7:0] address, input logic [31:0] data,
                                     input logic [3:0] strobe = 4'hF, input int address_delay = 0, input int data_delay = 0);
    write_request request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.address_delay = 4'(address_delay);
    request.data_delay = 4'(data_delay);
    write_queue.push_back(request);
    write_requested++;
    return write_requested - 1;
  endfunction

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data,
                            input logic [3:0] strobe = 4'hF, input int address_delay = 0, input int data_delay = 0);
    int ticket;
    ticket = queue_write(address, data, strobe, address_delay, data_delay);
    while (write_finished <= ticket)
      @(sampled);
  endtask

  function automatic void queue_read(input logic [7:0] address);
    read_requested++;
    read_queue.push_back(address);
  endfunction

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output bit lost, output int edge_number);
    int ticket;
    ticket = read_requested;
    read_requested++;
    read_queue.push_back(address);
    while (read_finished <= ticket)
      @(sampled);
    data = read_data[ticket];
    lost = read_lost[ticket];
    edge_number = read_edge[ticket];
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    bit lost;
    int edge_number;
    axil_read(address, data, lost, edge_number);
    if (lost)
      fail($sformatf("read of %02h lost", address));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("register %02h: expected %08h under mask %08h, read %08h", address, expected, mask, data));
  endtask

  // core side effects of a write, acting on the edge given
  function automatic void register_write(input logic [7:0] address, input logic [31:0] data, input int act_edge);
    if (core_in_reset)
      return;
    if (address == ADDRESS_CONTROL && data[0])
      counter_clear_edges.push_back(act_edge);
    if (address == ADDRESS_STATUS && data[12:8] != 0) begin
      sticky_clear_edges.push_back(act_edge);
      sticky_clear_bits.push_back(int'(data[12:8]));
    end
  endfunction

  function automatic int counter_base(input int edge_number);
    int base;
    base = -1000000;
    foreach (counter_clear_edges[k]) begin
      if (counter_clear_edges[k] < edge_number && counter_clear_edges[k] > base)
        base = counter_clear_edges[k];
    end
    return base;
  endfunction

  function automatic int count_between(ref int edges [$], input int base, input int edge_number);
    int count;
    count = 0;
    foreach (edges[k]) begin
      if (edges[k] >= base && edges[k] < edge_number)
        count++;
    end
    return count;
  endfunction

  function automatic int overlap(input int first, input int last, input int low, input int high);
    int begin_edge;
    int end_edge;
    begin_edge = first > low ? first : low;
    end_edge = last < high ? last : high;
    return end_edge > begin_edge ? end_edge - begin_edge : 0;
  endfunction

  // What one tile adds to a read on the edge given, counted from the clear at
  // base, if the tile ends on end_edge (-1 while it has not ended): cycles of
  // TILE_ACTIVE for BUSY_CYCLES, and its end for TILE_COUNT. A core reset ends
  // the count of every tile that it cuts.
  function automatic int busy_of_tile(input int k, input int end_edge, input int base, input int edge_number);
    int finish;
    finish = end_edge < 0 ? edge_number : end_edge + 1;
    return overlap(history_start[k] + 1, min_edge(finish, history_cut[k]), base, edge_number);
  endfunction

  function automatic int end_of_tile(input int k, input int end_edge, input int base, input int edge_number);
    return end_edge >= 0 && end_edge >= base && end_edge < edge_number && end_edge < history_cut[k];
  endfunction

  function automatic int tile_share(input bit busy, input int k, input int end_edge, input int base, input int edge_number);
    return busy ? busy_of_tile(k, end_edge, base, edge_number) : end_of_tile(k, end_edge, base, edge_number);
  endfunction

  // bounds of BUSY_CYCLES (busy) or TILE_COUNT over the ends still open
  function automatic void count_bounds(input bit busy, input int base, input int edge_number, output int low, output int high);
    low = 0;
    high = 0;
    foreach (history_start[k]) begin
      int first;
      int second;
      first = tile_share(busy, k, history_end_low[k], base, edge_number);
      second = tile_share(busy, k, history_end_high[k], base, edge_number);
      low += first < second ? first : second;
      high += first < second ? second : first;
    end
  endfunction

  function automatic void busy_bounds(input int base, input int edge_number, output int low, output int high);
    count_bounds(1, base, edge_number, low, high);
  endfunction

  // A value inside the bounds fixes the end of the one tile whose end it
  // depends on, and later reads must agree with that end.
  function automatic void narrow_end(input bit busy, input logic [31:0] value, input int base, input int edge_number);
    int open_tile;
    int others;
    int first;
    int last;
    open_tile = -1;
    others = 0;
    foreach (history_start[k]) begin
      int share;
      share = tile_share(busy, k, history_end_low[k], base, edge_number);
      if (share != tile_share(busy, k, history_end_high[k], base, edge_number)) begin
        if (open_tile >= 0)
          return;
        open_tile = k;
      end else begin
        others += share;
      end
    end
    if (open_tile < 0)
      return;
    first = -1;
    last = -1;
    for (int end_edge = history_end_low[open_tile]; end_edge <= history_end_high[open_tile]; end_edge++) begin
      if (others + tile_share(busy, open_tile, end_edge, base, edge_number) == int'(value)) begin
        if (first < 0)
          first = end_edge;
        last = end_edge;
      end
    end
    if (first >= 0) begin
      history_end_low[open_tile] = first;
      history_end_high[open_tile] = last;
    end
  endfunction

  // the same for a TILE_ACTIVE bit read while one tile's end is open
  function automatic void narrow_active(input logic active, input int edge_number);
    foreach (history_start[k]) begin
      if (edge_number > history_start[k] && edge_number <= history_cut[k] && history_end_low[k] >= 0
          && edge_number > history_end_low[k] && edge_number <= history_end_high[k]) begin
        if (active)
          history_end_low[k] = edge_number;
        else
          history_end_high[k] = edge_number - 1;
      end
    end
  endfunction

  // a BUSY_CYCLES read tells whether a clear in doubt acted on its edge
  function automatic void settle_counter_doubt(input logic [31:0] value, input int edge_number);
    int base;
    int without_low;
    int without_high;
    int with_low;
    int with_high;
    bit fits_without;
    bit fits_with;
    base = counter_base(edge_number);
    busy_bounds(base, edge_number, without_low, without_high);
    busy_bounds(counter_doubt_edge > base ? counter_doubt_edge : base, edge_number, with_low, with_high);
    fits_without = int'(value) >= without_low && int'(value) <= without_high;
    fits_with = int'(value) >= with_low && int'(value) <= with_high;
    if (fits_with && !fits_without) begin
      counter_clear_edges.push_back(counter_doubt_edge);
      $display("clear cut by the AXI4-Lite reset acted on cycle %0d", counter_doubt_edge);
    end else if (fits_without && !fits_with) begin
      $display("clear cut by the AXI4-Lite reset was lost");
    end else if (fits_with) begin
      fail("bench: a BUSY_CYCLES read cannot tell whether a clear acted");
    end else begin
      fail($sformatf("BUSY_CYCLES read %0d fits neither a clear on cycle %0d (%0d to %0d) nor none (%0d to %0d)",
                     value, counter_doubt_edge, with_low, with_high, without_low, without_high));
    end
    counter_doubt_edge = -1;
  endfunction

  function automatic void check_count(input string name, input logic [31:0] value, input int edge_number,
                                     input int low, input int high);
    if (int'(value) >= low && int'(value) <= high)
      return;
    if (low == high)
      fail($sformatf("%s read %0d, address accepted at cycle %0d, expected %0d", name, value, edge_number, low));
    else
      fail($sformatf("%s read %0d, address accepted at cycle %0d, expected %0d to %0d", name, value, edge_number, low, high));
  endfunction

  // core registers are unknown while a core reset clears them
  function automatic bit core_state_known(input int edge_number);
    if (!registers_checked)
      return 0;
    foreach (core_reset_edges[r]) begin
      if (edge_number > core_reset_edges[r] && edge_number < core_reset_edges[r] + RESET_CLEAR_CYCLES)
        return 0;
    end
    return 1;
  endfunction

  // A read returns the core state from before the edge on which its address is
  // accepted, so it counts the events of earlier edges and not those of that
  // edge. Bits left free at that edge are masked.
  function automatic void check_read(input logic [7:0] address, input logic [31:0] value, input int edge_number);
    logic [31:0] expected;
    logic [31:0] mask;
    int base;
    int low;
    int high;
    bit core_known;
    expected = '0;
    mask = '1;
    core_known = core_state_known(edge_number);
    base = counter_base(edge_number);

    // counters in doubt
    if (counter_doubt_edge >= 0 && base > counter_doubt_edge)
      counter_doubt_edge = -1;
    if (counter_doubt_edge >= 0 && counter_doubt_edge < edge_number
        && address >= ADDRESS_TILE_COUNT && address <= ADDRESS_BUSY_CYCLES) begin
      if (address != ADDRESS_BUSY_CYCLES || !core_known)
        return;
      settle_counter_doubt(value, edge_number);
      base = counter_base(edge_number);
    end

    case (address)
      ADDRESS_ID: begin
        expected = ID_VALUE;
      end
      ADDRESS_CONTROL: begin
        expected = '0;
      end
      ADDRESS_STATUS: begin
        if (!core_known)
          mask = '0;
        else
          expected_status(edge_number, expected, mask);
        if (mask[STATUS_TILE_ACTIVE] == 1'b0 && core_known)
          narrow_active(value[STATUS_TILE_ACTIVE], edge_number);
      end
      ADDRESS_TILE_COUNT: begin
        count_bounds(0, base, edge_number, low, high);
        if (core_known) begin
          check_count("TILE_COUNT", value, edge_number, low, high);
          narrow_end(0, value, base, edge_number);
        end
        mask = '0;
      end
      ADDRESS_DENSE_COUNT: begin
        expected = count_between(dense_edges, base, edge_number);
        if (!core_known)
          mask = '0;
      end
      ADDRESS_RESULT_COUNT: begin
        expected = count_between(result_edges, base, edge_number);
        if (!core_known)
          mask = '0;
      end
      ADDRESS_BUSY_CYCLES: begin
        busy_bounds(base, edge_number, low, high);
        if (core_known) begin
          check_count("BUSY_CYCLES", value, edge_number, low, high);
          narrow_end(1, value, base, edge_number);
        end
        mask = '0;
      end
      default: begin
        expected = '0;
      end
    endcase
    if ((value & mask) !== (expected & mask))
      fail($sformatf("read of %02h accepted at cycle %0d: expected %08h under mask %08h, read %08h",
                     address, edge_number, expected, mask, value));
  endfunction

  function automatic void expected_status(input int edge_number, output logic [31:0] expected, output logic [31:0] mask);
    int last_reset;
    expected = '0;
    mask = '1;

    // The synchronizer and the two registers behind it hold every core
    // register in reset up to the fourth edge after rst_n is seen high. The
    // partitions leave reset later, so IN_RESET is free until the readies rise.
    last_reset = -1;
    foreach (core_reset_edges[r]) begin
      if (core_reset_edges[r] < edge_number)
        last_reset = r;
    end
    if (last_reset >= 0) begin
      if (core_release_edges[last_reset] < 0 || edge_number <= core_release_edges[last_reset] + RESET_HOLD_EDGES) begin
        expected[STATUS_IN_RESET] = 1;
        return;
      end
      if (core_ready_edges[last_reset] < 0 || edge_number < core_ready_edges[last_reset])
        mask[STATUS_IN_RESET] = 0;
    end

    // tile state
    foreach (history_start[k]) begin
      int last_dense;
      if (edge_number > history_start[k] && edge_number <= history_cut[k]) begin
        if (history_end_low[k] < 0 || edge_number <= history_end_low[k])
          expected[STATUS_TILE_ACTIVE] = 1;
        else if (edge_number <= history_end_high[k])
          mask[STATUS_TILE_ACTIVE] = 0;
      end
      last_dense = history_last_dense[k] < 0 ? history_cut[k] : min_edge(history_last_dense[k], history_cut[k]);
      if (history_dense_ready[k] >= 0 && edge_number >= history_dense_ready[k] && edge_number <= last_dense)
        expected[STATUS_DENSE_OPEN] = 1;
    end
    if (expected[STATUS_TILE_ACTIVE])
      mask[STATUS_TILE_ACTIVE] = 1;

    // sticky bits
    for (int b = STATUS_CELL_ORDER; b <= STATUS_TILE_FULL; b++) begin
      bit set;
      bit unknown;
      set = 0;
      unknown = 0;
      foreach (sticky_event_edges[k]) begin
        int state;
        if (sticky_event_bits[k] != b)
          continue;
        state = sticky_state(k, edge_number);
        if (state == 1)
          set = 1;
        if (state == 2)
          unknown = 1;
      end
      expected[b] = set;
      if (!set && unknown)
        mask[b] = 0;
    end
  endfunction

  // A flag is set after the transfer of its beat, on a free edge up to its
  // deadline: the rise of DENSE_OPEN for a coordinate beat, and the tile's end
  // for a feature beat. Returns 0 when the event leaves the flag clear at the
  // read, 1 when it leaves it set, and 2 when either is allowed.
  function automatic int sticky_state(input int k, input int edge_number);
    int event_edge;
    int tile;
    int flag;
    int deadline;
    int state;
    event_edge = sticky_event_edges[k];
    tile = sticky_event_tiles[k];
    flag = sticky_event_bits[k] - STATUS_CELL_ORDER;
    if (edge_number <= event_edge + 1)
      return 0;
    foreach (core_reset_edges[r]) begin
      if (core_reset_edges[r] > event_edge && core_reset_edges[r] < edge_number)
        return 0;
    end
    if (sticky_event_features[k])
      deadline = history_end_low[tile] < 0 ? NEVER : history_end_high[tile];
    else
      deadline = history_dense_ready[tile] < 0 ? NEVER : history_dense_ready[tile] - 1;
    deadline = max_edge(deadline, event_edge + 1);
    state = edge_number > deadline ? 1 : 2;

    // a clear after the deadline takes the flag, one before it may not
    foreach (sticky_clear_edges[c]) begin
      if (sticky_clear_bits[c][flag] == 1'b0 || sticky_clear_edges[c] >= edge_number || sticky_clear_edges[c] <= event_edge + 1)
        continue;
      if (sticky_clear_edges[c] > deadline)
        return 0;
      state = 2;
    end
    foreach (sticky_doubt_edges[c]) begin
      if (sticky_doubt_bits[c][flag] == 1'b0 || sticky_doubt_edges[c] >= edge_number || sticky_doubt_edges[c] < event_edge)
        continue;
      state = 2;
    end
    return state;
  endfunction

  // resets, changed at the edge seen and driven at the next falling edge
  task automatic assert_core_reset();
    rst_n_drive = 0;
    core_in_reset = 1;
    monitoring = 1;
    core_reset_edge = cycle + 1;
    core_release_watch = 0;
    model.core_reset();
    expected_points.delete();
    expected_group = 0;
    result_waiting = 0;
    load_queue.delete();
    dense_queue.delete();
    if (!load_valid)
      load_beat = {2'b00, random_beat()};
    if (!dense_valid)
      dense_beat = {1'b0, random_word()};
    load_valid = 1;
    dense_valid = 1;
    result_ready = 1;
    tile_dense_closed = 0;
    foreach (history_cut[k]) begin
      if (history_cut[k] == NEVER)
        history_cut[k] = core_reset_edge;
    end
    counter_clear_edges.push_back(core_reset_edge);
    core_reset_edges.push_back(core_reset_edge);
    core_release_edges.push_back(-1);
    core_ready_edges.push_back(-1);
    if (!rst_n_drive && !axil_rst_n_drive) begin
      joint_reset_edge = core_reset_edge;
      joint_active = 1;
    end
  endtask

  task automatic release_core_reset();
    end_joint_reset();
    rst_n_drive = 1;
    core_in_reset = 0;
    core_release_edge = cycle;
    core_release_edges[core_release_edges.size() - 1] = cycle + 1;
    load_valid = load_queue.size() > 0;
    if (load_valid)
      load_beat = load_queue[0];
    dense_valid = dense_queue.size() > 0;
    if (dense_valid)
      dense_beat = dense_queue[0];
    core_release_watch = load_valid;
  endtask

  task automatic assert_axil_reset();
    axil_rst_n_drive = 0;
    axil_in_reset = 1;
    axil_monitoring = 1;
    abandon_axil();
    if (!rst_n_drive && !axil_rst_n_drive) begin
      joint_reset_edge = cycle + 1;
      joint_active = 1;
    end
  endtask

  task automatic release_axil_reset();
    end_joint_reset();
    axil_rst_n_drive = 1;
    axil_in_reset = 0;
    axil_edges_since_release = 0;
    axil_release_watch = read_phase == 1;
    write_release_watch = write_phase == 1 && axil_awvalid && axil_wvalid;
  endtask

  // the first release ends a joint reset
  task automatic end_joint_reset();
    if (!rst_n_drive && !axil_rst_n_drive) begin
      joint_release_edge = cycle + 1;
      joint_active = 0;
    end
  endtask

  task automatic check_core_release();
    int deadline;
    deadline = core_release_edge + RESET_RELEASE_CYCLES + 1;
    while (core_release_watch && cycle < deadline)
      @(sampled);
    if (core_release_watch) begin
      fail("load port did not accept within 10 cycles of the core reset release");
      core_release_watch = 0;
    end
  endtask

  task automatic start_up();
    rst_n_drive = 1;
    axil_rst_n_drive = 1;
    wait_cycles(3);
    assert_core_reset();
    wait_cycles(1);
    assert_axil_reset();
    wait_cycles(20);
    release_core_reset();
    release_axil_reset();
    wait_cycles(RESET_RELEASE_CYCLES + 4);
    phase_checking = 1;
    registers_checked = 1;
  endtask

  // stimulus: coarse points of the tile under construction
  function automatic logic [23:0] point_at(input int x, input int y, input int z);
    return {8'(z), 8'(y), 8'(x)};
  endfunction

  function automatic int point_cell(input logic [23:0] point);
    return cell_number(point[7:0], point[15:8], point[23:16]);
  endfunction

  // orders tile_points by cell with the cells in a random order
  task automatic group_by_cell();
    int rank [0:511];
    int count [0:511];
    int offset [0:511];
    logic [23:0] sorted [$];
    for (int c = 0; c < 512; c++)
      rank[c] = c;
    for (int c = 511; c > 0; c--) begin
      int other;
      int swap;
      other = random_below(c + 1);
      swap = rank[c];
      rank[c] = rank[other];
      rank[other] = swap;
    end
    for (int c = 0; c < 512; c++)
      count[c] = 0;
    foreach (tile_points[k])
      count[rank[point_cell(tile_points[k])]]++;
    offset[0] = 0;
    for (int c = 1; c < 512; c++)
      offset[c] = offset[c - 1] + count[c - 1];
    sorted = tile_points;
    foreach (tile_points[k]) begin
      int r;
      r = rank[point_cell(tile_points[k])];
      sorted[offset[r]] = tile_points[k];
      offset[r]++;
    end
    tile_points = sorted;
  endtask

  task automatic uniform_points(input int count);
    tile_points.delete();
    for (int k = 0; k < count; k++)
      tile_points.push_back(24'(random_word()));
    group_by_cell();
  endtask

  // points around a few random centres, to fill cells unevenly
  task automatic clustered_points(input int count, input int clusters, input int spread);
    logic [23:0] centre [$];
    tile_points.delete();
    for (int k = 0; k < clusters; k++)
      centre.push_back(24'(random_word()));
    for (int k = 0; k < count; k++) begin
      logic [23:0] base;
      logic [23:0] point;
      base = centre[random_below(clusters)];
      for (int axis = 0; axis < 3; axis++) begin
        int value;
        value = int'(base[8 * axis +: 8]) + random_below(2 * spread + 1) - spread;
        if (value < 0)
          value = 0;
        if (value > 255)
          value = 255;
        point[8 * axis +: 8] = 8'(value);
      end
      tile_points.push_back(point);
    end
    group_by_cell();
  endtask

  function automatic bit parity_overflows();
    int count [0:7];
    for (int p = 0; p < 8; p++)
      count[p] = 0;
    foreach (tile_points[k])
      count[cell_parity(point_cell(tile_points[k]))]++;
    for (int p = 0; p < 8; p++) begin
      if (count[p] > 256)
        return 1;
    end
    return 0;
  endfunction

  task automatic random_features();
    tile_features.delete();
    for (int k = 0; k < 4 * tile_points.size(); k++)
      tile_features.push_back(random_beat());
  endtask

  task automatic constant_features(input logic [127:0] beat [0:3]);
    tile_features.delete();
    for (int k = 0; k < tile_points.size(); k++) begin
      for (int g = 0; g < 4; g++)
        tile_features.push_back(beat[g]);
    end
  endtask

  // coordinate words, with invalid words placed before a point at the given
  // rate and garbage in the ignored bits
  task automatic queue_coordinates(input int hole_percent = 0, input bit garbage = 1, input bit zero_padding = 0);
    logic [31:0] words [$];
    foreach (tile_points[k]) begin
      while (random_percent(hole_percent))
        words.push_back(zero_padding ? 32'h0 : {1'b0, 31'(random_word())});
      words.push_back({1'b1, garbage ? 7'(random_word()) : 7'h00, tile_points[k]});
    end
    if (words.size() == 0)
      words.push_back(zero_padding ? 32'h0 : {1'b0, 31'(random_word())});
    while (words.size() % 4 != 0)
      words.push_back(zero_padding ? 32'h0 : {1'b0, 31'(random_word())});
    for (int k = 0; k < words.size(); k += 4)
      load_queue.push_back({k + 4 == words.size(), 1'b0, words[k + 3], words[k + 2], words[k + 1], words[k]});
  endtask

  task automatic queue_features();
    foreach (tile_features[k])
      load_queue.push_back({k == tile_features.size() - 1, 1'b1, tile_features[k]});
  endtask

  task automatic add_dense(input int x, input int y, input int z);
    tile_dense.push_back({1'b0, 8'(random_word()), 8'(z), 8'(y), 8'(x)});
  endtask

  task automatic uniform_dense(input int count);
    for (int k = 0; k < count; k++)
      add_dense(random_below(256), random_below(256), random_below(256));
  endtask

  // dense points close to coarse points, some of them on a coarse point
  task automatic near_dense(input int count, input int spread);
    for (int k = 0; k < count; k++) begin
      logic [23:0] base;
      int coordinate [0:2];
      if (tile_points.size() == 0) begin
        add_dense(random_below(256), random_below(256), random_below(256));
        continue;
      end
      base = tile_points[random_below(tile_points.size())];
      for (int axis = 0; axis < 3; axis++) begin
        coordinate[axis] = int'(base[8 * axis +: 8]) + random_below(2 * spread + 1) - spread;
        if (coordinate[axis] < 0)
          coordinate[axis] = 0;
        if (coordinate[axis] > 255)
          coordinate[axis] = 255;
      end
      add_dense(coordinate[0], coordinate[1], coordinate[2]);
    end
  endtask

  task automatic queue_dense();
    if (tile_dense.size() == 0)
      add_dense(random_below(256), random_below(256), random_below(256));
    tile_dense[tile_dense.size() - 1][32] = 1'b1;
    foreach (tile_dense[k])
      dense_queue.push_back(tile_dense[k]);
    tile_dense.delete();
  endtask

  task automatic queue_tile(input int hole_percent = 10);
    queue_coordinates(hole_percent);
    queue_features();
    queue_dense();
  endtask

  task automatic wait_load_sent();
    while (load_queue.size() > 0 || load_valid)
      @(sampled);
  endtask

  task automatic wait_idle();
    while (load_queue.size() > 0 || load_valid || dense_queue.size() > 0 || dense_valid
           || expected_points.size() > 0 || model.section != SECTION_IDLE)
      @(sampled);
    wait_cycles(WRITE_END_EDGES + 8);
  endtask

  task automatic set_gaps(input int load, input int dense, input int result);
    load_gap = load;
    dense_gap = dense;
    result_gap = result;
  endtask

  task automatic random_gaps();
    load_gap = random_below(4) == 0 ? 0 : random_below(70);
    dense_gap = random_below(4) == 0 ? 0 : random_below(70);
    result_gap = random_below(4) == 0 ? 0 : random_below(60);
    result_stall_percent = random_below(3) == 0 ? 2 : 0;
    result_stall_length = 30;
    axil_gap = random_below(50);
  endtask

  task automatic expect_sticky(input logic [4:0] bits);
    expect_register(ADDRESS_STATUS, {19'h0, bits, 8'h00}, 32'h0000_1F00);
  endtask

  // background register traffic, judged by the generic read check
  task automatic background_reader();
    logic [7:0] addresses [0:9];
    addresses = '{ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_STATUS, ADDRESS_TILE_COUNT, ADDRESS_DENSE_COUNT,
                  ADDRESS_RESULT_COUNT, ADDRESS_BUSY_CYCLES, 8'h1C, 8'h40, 8'hFC};
    while (background_reads) begin
      logic [31:0] data;
      bit lost;
      int edge_number;
      axil_read(addresses[random_below(10)], data, lost, edge_number);
      wait_cycles(random_below(12));
    end
  endtask

  task automatic background_writer();
    while (background_writes) begin
      wait_cycles(100 + random_below(400));
      if (!background_writes)
        break;
      if (random_percent(50))
        axil_write(ADDRESS_CONTROL, 32'h1, 4'(random_word()));
      else
        axil_write(8'h20 + 8'(4 * random_below(8)), random_word());
    end
  endtask

  task automatic check_final_counts(input int tiles, input int points);
    wait_idle();
    expect_register(ADDRESS_TILE_COUNT, tiles);
    expect_register(ADDRESS_DENSE_COUNT, points);
    expect_register(ADDRESS_RESULT_COUNT, points);
    expect_register(ADDRESS_STATUS, 32'h0, 32'h0000_0007);
  endtask

  // workload: features loaded first, then dense points with the result ready held high
  task automatic run_workload();
    int dense_cycles;
    set_gaps(0, 0, 0);
    uniform_points(1024);
    random_features();
    queue_coordinates(0);
    queue_features();
    wait_load_sent();
    wait_cycles(64);
    uniform_dense(1024);
    queue_dense();
    wait_idle();
    dense_cycles = tile_last_result_edge - tile_first_dense_edge;
    $display("FIGURE dense_cycles %0d", dense_cycles);
    check_final_counts(1, 1024);
    expect_sticky(4'h0);
  endtask

  task automatic random_tile();
    int count;
    int choice;
    choice = random_below(10);
    if (choice == 0)
      count = random_below(4);
    else if (choice == 9)
      count = 512 + random_below(513);
    else
      count = random_below(300);
    if (random_percent(50))
      uniform_points(count);
    else
      clustered_points(count, 1 + random_below(6), 4 + random_below(40));
    if (parity_overflows())
      uniform_points(count);
    random_features();
    choice = random_below(3);
    if (choice == 0)
      uniform_dense(1 + random_below(40));
    else if (choice == 1)
      near_dense(1 + random_below(40), random_below(12));
    else
      near_dense(1 + random_below(40), random_below(3));
    queue_tile(random_below(30));
  endtask

  task automatic run_random();
    int tiles;
    tiles = 16;
    background_reads = 1;
    fork
      background_reader();
    join_none
    for (int k = 0; k < tiles; k++) begin
      random_gaps();
      random_tile();
      if (random_percent(30))
        wait_load_sent();
    end
    wait_idle();
    background_reads = 0;
    wait_cycles(40);
    expect_register(ADDRESS_TILE_COUNT, tiles);
    expect_sticky(4'h0);
  endtask

  // limits of the tile format and of the weights
  task automatic run_limits();
    logic [127:0] constant [0:3];
    int tiles;
    tiles = 0;
    set_gaps(20, 20, 20);

    // empty tile
    tile_points.delete();
    tile_features.delete();
    add_dense(4, 4, 4);
    uniform_dense(3);
    queue_tile(0);
    tiles++;

    // one point, then three points in one cell
    tile_points.delete();
    tile_points.push_back(point_at(40, 50, 60));
    random_features();
    add_dense(40, 50, 60);
    add_dense(41, 50, 60);
    add_dense(200, 200, 200);
    add_dense(0, 0, 0);
    queue_tile(0);
    tiles++;
    tile_points = '{point_at(10, 10, 10), point_at(12, 10, 10), point_at(10, 13, 10)};
    random_features();
    add_dense(10, 10, 10);
    add_dense(11, 11, 10);
    add_dense(4, 4, 4);
    add_dense(0, 0, 0);
    add_dense(47, 47, 47);
    queue_tile(0);
    tiles++;

    // 1,021 points with zero padding words, and a dense point at (4,4,4)
    uniform_points(1021);
    random_features();
    add_dense(4, 4, 4);
    add_dense(0, 0, 0);
    uniform_dense(20);
    queue_coordinates(0, 0, 1);
    queue_features();
    queue_dense();
    tiles++;

    uniform_points(1024);
    random_features();
    uniform_dense(24);
    queue_tile(0);
    tiles++;

    // 256 points in cell (3,3,3): eight on one spot, six at distance 10
    // from it, the rest spread over the cell
    tile_points.delete();
    for (int k = 0; k < 8; k++)
      tile_points.push_back(point_at(110, 110, 110));
    tile_points.push_back(point_at(100, 110, 110));
    tile_points.push_back(point_at(120, 110, 110));
    tile_points.push_back(point_at(110, 100, 110));
    tile_points.push_back(point_at(110, 120, 110));
    tile_points.push_back(point_at(110, 110, 100));
    tile_points.push_back(point_at(110, 110, 120));
    while (tile_points.size() < 256)
      tile_points.push_back(point_at(96 + random_below(32), 96 + random_below(32), 96 + random_below(32)));
    random_features();
    add_dense(110, 110, 110);
    add_dense(111, 110, 110);
    add_dense(110, 110, 111);
    add_dense(96, 96, 96);
    add_dense(127, 127, 127);
    near_dense(6, 3);
    queue_tile(0);
    tiles++;

    // 256 points of parity 0 over its cells, and points of other parities
    tile_points.delete();
    for (int k = 0; k < 256; k++)
      tile_points.push_back(point_at(64 * random_below(4) + random_below(32), 64 * random_below(4) + random_below(32),
                                     64 * random_below(4) + random_below(32)));
    for (int k = 0; k < 100; k++)
      tile_points.push_back(point_at(32 + 64 * random_below(4) + random_below(32), random_below(256), random_below(256)));
    group_by_cell();
    random_features();
    near_dense(12, 20);
    queue_tile(5);
    tiles++;

    // coordinates 0 and 255
    tile_points.delete();
    for (int k = 0; k < 8; k++)
      tile_points.push_back(point_at(k[0] ? 255 : 0, k[1] ? 255 : 0, k[2] ? 255 : 0));
    tile_points.push_back(point_at(0, 0, 1));
    tile_points.push_back(point_at(255, 255, 254));
    tile_points.push_back(point_at(1, 0, 0));
    group_by_cell();
    random_features();
    for (int k = 0; k < 8; k++)
      add_dense(k[0] ? 255 : 0, k[1] ? 255 : 0, k[2] ? 255 : 0);
    add_dense(16, 16, 16);
    add_dense(17, 0, 0);
    add_dense(239, 255, 255);
    add_dense(240, 255, 255);
    queue_tile(0);
    tiles++;

    // equal distances across banks, three and two candidates at distance 0,
    // a zero sum with a farther third, distances (1,1,2), exactly two
    // candidates, and no candidate
    tile_points = '{point_at(63, 64, 64), point_at(65, 64, 64), point_at(64, 63, 64), point_at(64, 65, 64),
                    point_at(64, 64, 63), point_at(64, 64, 65),
                    point_at(150, 150, 150), point_at(150, 150, 150), point_at(150, 150, 150),
                    point_at(200, 40, 40), point_at(200, 40, 40), point_at(220, 60, 60),
                    point_at(101, 200, 30), point_at(100, 201, 30), point_at(101, 200, 31),
                    point_at(240, 10, 240), point_at(250, 6, 250),
                    point_at(30, 30, 220), point_at(30, 30, 220)};
    group_by_cell();
    random_features();
    add_dense(64, 64, 64);
    add_dense(150, 150, 150);
    add_dense(150, 150, 151);
    add_dense(200, 40, 40);
    add_dense(201, 41, 40);
    add_dense(100, 200, 30);
    add_dense(250, 5, 250);
    add_dense(30, 30, 220);
    add_dense(30, 200, 200);
    queue_tile(0);
    tiles++;

    // constant feature fields come back unchanged
    wait_idle();
    constant = '{{16{8'h80}}, {16{8'h80}}, {16{8'h80}}, {16{8'h80}}};
    constant_field_beat = constant;
    constant_field = 1;
    uniform_points(200);
    constant_features(constant);
    near_dense(20, 6);
    add_dense(150, 150, 150);
    queue_tile(0);
    tiles++;
    wait_idle();
    constant = '{{16{8'h7F}}, {16{8'h7F}}, {16{8'h7F}}, {16{8'h7F}}};
    for (int g = 0; g < 4; g++)
      constant[g][127:64] = {random_word(), random_word()};
    constant_field_beat = constant;
    clustered_points(150, 3, 20);
    constant_features(constant);
    near_dense(20, 4);
    uniform_dense(10);
    queue_tile(0);
    tiles++;
    wait_idle();
    constant_field = 0;

    check_final_counts(tiles, dense_edges.size());
    expect_sticky(4'h0);
  endtask

  // malformed load sections, each followed by a clean tile
  task automatic run_malformed();
    set_gaps(10, 10, 10);
    axil_gap = 30;

    // a cell that appears again after another cell
    tile_points = '{point_at(10, 10, 10), point_at(12, 11, 10), point_at(40, 10, 10), point_at(41, 12, 10),
                    point_at(11, 10, 10), point_at(10, 11, 10), point_at(80, 80, 80), point_at(81, 81, 80)};
    random_features();
    add_dense(10, 10, 10);
    add_dense(11, 10, 10);
    add_dense(40, 10, 10);
    add_dense(80, 80, 80);
    queue_tile(0);
    wait_idle();
    expect_sticky(4'b0001);
    axil_write(ADDRESS_STATUS, 32'h0000_0200);
    expect_sticky(4'b0001);
    axil_write(ADDRESS_STATUS, 32'h0000_0100, 4'h0);
    expect_sticky(4'b0000);
    clean_tile();

    // the same error again, one cycle later
    wait_cycles(1);
    tile_points = '{point_at(200, 10, 10), point_at(230, 10, 10), point_at(201, 10, 10), point_at(10, 200, 10)};
    random_features();
    add_dense(200, 10, 10);
    add_dense(231, 10, 10);
    queue_tile(0);
    wait_idle();
    expect_sticky(4'b0001);
    axil_write(ADDRESS_STATUS, 32'h0000_1F00);
    expect_sticky(4'b0000);

    // 260 points of parity 0, then points of parity 1
    tile_points.delete();
    for (int k = 0; k < 200; k++)
      tile_points.push_back(point_at(random_below(32), random_below(32), random_below(32)));
    for (int k = 0; k < 60; k++)
      tile_points.push_back(point_at(64 + random_below(32), random_below(32), random_below(32)));
    for (int k = 0; k < 20; k++)
      tile_points.push_back(point_at(32 + random_below(32), random_below(32), random_below(32)));
    random_features();
    near_dense(24, 8);
    add_dense(70, 10, 10);
    add_dense(90, 30, 30);
    add_dense(40, 10, 10);
    queue_tile(0);
    wait_idle();
    expect_sticky(4'b0010);
    axil_write(ADDRESS_STATUS, 32'h0000_0D00);
    expect_sticky(4'b0010);
    axil_write(ADDRESS_STATUS, 32'h0000_0200);
    expect_sticky(4'b0000);
    clean_tile();

    // 1,026 valid words: the last two take no index and have no features
    tile_points.delete();
    for (int k = 0; k < 1026; k++) begin
      int grid_cell;
      grid_cell = k < 1024 ? k / 16 : 63;
      tile_points.push_back(point_at(32 * (grid_cell % 4) + k % 16, 32 * ((grid_cell / 4) % 4) + k % 16, 32 * (grid_cell / 16) + k % 8));
    end
    tile_features.delete();
    for (int k = 0; k < 4 * 1024; k++)
      tile_features.push_back(random_beat());
    near_dense(6, 40);
    queue_tile(0);
    wait_idle();
    expect_sticky(5'b10000);
    axil_write(ADDRESS_STATUS, 32'h0000_1000);
    expect_sticky(5'b00000);
    clean_tile();

    // wrong tuser in both sections
    uniform_points(40);
    random_features();
    near_dense(10, 5);
    queue_coordinates(0);
    load_queue[load_queue.size() - 3][128] = 1'b1;
    queue_features();
    load_queue[load_queue.size() - 7][128] = 1'b0;
    queue_dense();
    wait_idle();
    expect_sticky(4'b1000);
    axil_write(ADDRESS_STATUS, 32'h0000_0800);
    expect_sticky(4'b0000);
    clean_tile();

    // an empty tile whose only beat has tuser set
    tile_points.delete();
    tile_features.delete();
    add_dense(1, 2, 3);
    queue_coordinates(0);
    load_queue[load_queue.size() - 1][128] = 1'b1;
    queue_dense();
    wait_idle();
    expect_sticky(4'b1000);
    axil_write(ADDRESS_STATUS, 32'h0000_0800);

    // a full tile, then a short feature section over the same indices, so
    // that the points left out read the previous tile's features
    uniform_points(64);
    random_features();
    near_dense(4, 4);
    queue_tile(0);
    wait_idle();
    uniform_points(48);
    random_features();
    tile_features = tile_features[0:4 * 30 + 1];
    near_dense(30, 3);
    queue_tile(0);
    wait_idle();
    expect_sticky(4'b0100);
    axil_write(ADDRESS_STATUS, 32'h0000_0400);
    expect_sticky(4'b0000);

    // a long feature section
    uniform_points(20);
    random_features();
    for (int k = 0; k < 9; k++)
      tile_features.push_back(random_beat());
    near_dense(12, 4);
    queue_tile(0);
    wait_idle();
    expect_sticky(4'b0100);
    axil_write(ADDRESS_STATUS, 32'h0000_0400);
    expect_sticky(4'b0000);
    clean_tile();

    // three errors in one tile
    tile_points = '{point_at(10, 10, 10), point_at(50, 10, 10), point_at(11, 10, 10), point_at(90, 90, 90)};
    random_features();
    void'(tile_features.pop_back());
    add_dense(10, 10, 10);
    add_dense(90, 90, 90);
    queue_coordinates(0);
    load_queue[load_queue.size() - 1][128] = 1'b1;
    queue_features();
    queue_dense();
    wait_idle();
    expect_sticky(4'b1101);
    axil_write(ADDRESS_STATUS, 32'h0000_1F00);
    expect_sticky(4'b0000);
    clean_tile();
  endtask

  task automatic clean_tile();
    uniform_points(100);
    random_features();
    near_dense(16, 10);
    queue_tile(10);
    wait_idle();
    expect_sticky(4'b0000);
  endtask

  // result backpressure: long and short stalls of the result ready
  task automatic run_backpressure();
    set_gaps(0, 0, 50);
    result_stall_percent = 3;
    result_stall_length = 80;
    uniform_points(600);
    random_features();
    uniform_dense(120);
    queue_tile(5);
    clustered_points(200, 2, 30);
    random_features();
    near_dense(80, 10);
    queue_tile(5);
    wait_load_sent();
    result_stall_percent = 0;
    result_stall_left = 1500;
    wait_cycles(1600);
    set_gaps(0, 0, 90);
    wait_cycles(1500);
    set_gaps(30, 30, 0);
    uniform_points(100);
    random_features();
    uniform_dense(60);
    queue_tile(5);
    result_stall_percent = 5;
    result_stall_length = 10;
    wait_idle();
    result_stall_percent = 0;
    check_final_counts(3, 260);
  endtask

  // gathers while features load, back-to-back tiles, and a tile that ends
  // while its features load followed at once by the next tile
  task automatic run_overlap();
    logic [23:0] corner_points [$];
    int first_tile;
    set_gaps(0, 0, 0);

    // dense points sent with the coordinates and features at full rate, so
    // that gathers of written points meet the writes of the points after them
    uniform_points(1024);
    random_features();
    uniform_dense(1024);
    queue_tile(0);
    wait_idle();
    $display("FIGURE load_gather_cycles %0d", tile_last_result_edge - tile_first_dense_edge);
    $display("feature section ended %0d cycles after the first dense point", tile_features_edge - tile_first_dense_edge);

    // back-to-back small tiles
    for (int k = 0; k < 6; k++) begin
      uniform_points(random_below(60));
      random_features();
      near_dense(1 + random_below(12), 6);
      queue_tile(10);
    end
    wait_idle();

    // corner cells first, and dense points that see only them
    tile_points.delete();
    for (int k = 0; k < 40; k++)
      tile_points.push_back(point_at(random_below(64), random_below(64), random_below(64)));
    group_by_cell();
    corner_points = tile_points;
    tile_points.delete();
    for (int k = 0; k < 900; k++)
      tile_points.push_back(point_at(64 + random_below(192), 64 + random_below(192), random_below(256)));
    group_by_cell();
    tile_points = {corner_points, tile_points};
    random_features();
    for (int k = 0; k < 150; k++)
      add_dense(random_below(40), random_below(40), random_below(40));
    first_tile = tile_number + 1;
    queue_tile(0);

    // the same points with new features arriving slowly, and dense points
    // everywhere, so that gathers must wait for the new words
    random_features();
    uniform_dense(60);
    near_dense(20, 4);
    queue_tile(0);
    while (tile_number <= first_tile)
      @(sampled);
    if (previous_last_result_edge >= previous_features_edge)
      fail("bench: the early tile's last result did not leave while its features loaded");
    load_gap = 60;
    wait_idle();
    check_final_counts(9, dense_edges.size());
    check_slice_contention();
    check_final_counts(14, dense_edges.size());
    check_gather_backlog();
    check_final_counts(18, dense_edges.size());
  endtask

  // Dense points whose neighbours all sit in slice 0, while the writes of far
  // points stream into every slice. A write holds back only a gather on its
  // own macro, and the four group writes of a point reach their slice on
  // consecutive cycles, so at most one of the four load phases against the
  // group rotation may change the timing of the results.
  task automatic check_slice_contention();
    logic [23:0] early [$];
    logic [32:0] probe_points [$];
    int reference [$];
    int timing [$];
    int quiet_phases;
    set_gaps(0, 0, 0);
    contention_tile(0, 160, early, probe_points);

    // reference, with the features loaded first
    queue_coordinates(0, 0, 1);
    queue_features();
    wait_load_sent();
    wait_cycles(64);
    contention_timing(probe_points, reference);

    // the same tile at each load phase, dense points sent once the targets are written
    quiet_phases = 0;
    for (int phase = 0; phase < 4; phase++) begin
      while (cycle % 4 != phase)
        @(sampled);
      queue_coordinates(0, 0, 1);
      queue_features();
      wait_targets_written(early.size());
      contention_timing(probe_points, timing);
      if (tile_features_edge < result_beat_edges[result_beat_edges.size() - 2 * probe_points.size()])
        fail("bench: the feature section ended before half of the slice 0 results");
      if (same_timing(timing, reference))
        quiet_phases++;
    end
    $display("slice 0 contention: %0d of 4 load phases leave the results as without writes", quiet_phases);
    if (quiet_phases < 3)
      fail($sformatf("writes to other macros delayed the gathers of slice 0 at %0d of 4 load phases", 4 - quiet_phases));

    expect_sticky(4'b0001);
    axil_write(ADDRESS_STATUS, 32'h0000_0100);
    expect_sticky(4'b0000);
  endtask

  // Dense points whose neighbours all sit in one slice, while the writes of far
  // points reach it on cycles 0, 1, 3 and 5 of a point, with one idle cycle
  // after groups 1 and 2. Every round of 16 feature beats takes one cycle more
  // than the one before, so the writes meet the group rotation at each phase in
  // turn. At one phase three of a point's writes take the macro of the oldest
  // pending gather, the gather hold reaches three, and the slice lowers
  // req_ready just as the top issues behind a waiting request, which then waits
  // in the spare entry of the top's request buffer.
  task automatic check_gather_backlog();
    set_gaps(0, 0, 0);
    for (int slice = 0; slice < 4; slice++) begin
      logic [23:0] early [$];
      logic [32:0] probe_points [$];
      contention_tile(slice, 160, early, probe_points);
      load_pause = '{0, 1, 1, 0};
      load_drift = 1;
      queue_coordinates(0, 0, 1);
      queue_features();
      wait_targets_written(early.size());
      foreach (probe_points[k])
        dense_queue.push_back(probe_points[k]);
      wait_idle();
      load_pause = '{0, 0, 0, 0};
      load_drift = 0;
      if (tile_features_edge < tile_last_result_edge)
        fail($sformatf("bench: the feature section ended before the last result of slice %0d", slice));
      expect_sticky(4'b0001);
      axil_write(ADDRESS_STATUS, 32'h0000_0100);
    end
    expect_sticky(4'b0000);
  endtask

  // Targets at every fourth index from the slice's own, each followed by three
  // points of the first cell, which come out of order and are dropped for
  // CELL_ORDER. Far points follow, whose writes go on while the gathers run,
  // and the probe points see only the eight cells of the targets.
  task automatic contention_tile(input int slice, input int far_count,
                                 output logic [23:0] early [$], output logic [32:0] probe_points [$]);
    early.delete();
    probe_points.delete();
    for (int k = 0; k < 4 + slice; k++)
      early.push_back(point_at(random_below(32), 224 + random_below(32), random_below(32)));
    for (int c = 0; c < 8; c++) begin
      for (int j = 0; j < 3; j++) begin
        early.push_back(point_at(32 + 32 * c[0] + random_below(32), 32 + 32 * c[1] + random_below(32),
                                 32 + 32 * c[2] + random_below(32)));
        for (int f = 0; f < 3; f++)
          early.push_back(point_at(random_below(32), 224 + random_below(32), random_below(32)));
      end
    end

    tile_points.delete();
    for (int k = 0; k < far_count; k++)
      tile_points.push_back(point_at(160 + random_below(96), random_below(256), random_below(256)));
    group_by_cell();
    tile_points = {early, tile_points};
    random_features();

    for (int k = 0; k < 40; k++)
      probe_points.push_back({k == 39, 8'(k), 8'(48 + random_below(32)), 8'(48 + random_below(32)), 8'(48 + random_below(32))});
  endtask

  task automatic wait_targets_written(input int early_count);
    while (!(model.section == SECTION_LOADED
             || (model.section == SECTION_FEATURES && model.feature_beats >= 4 * early_count + 32)))
      @(sampled);
  endtask

  function automatic bit same_timing(input int first [$], input int second [$]);
    if (first.size() != second.size())
      return 0;
    foreach (first[k]) begin
      if (first[k] != second[k])
        return 0;
    end
    return 1;
  endfunction

  // dense points queued at rotation phase 0, and the cycles of their
  // acceptances and result beats counted from the first acceptance
  task automatic contention_timing(input logic [32:0] points [$], output int timing [$]);
    int dense_start;
    int beat_start;
    dense_start = dense_edges.size();
    beat_start = result_beat_edges.size();
    while (cycle % 4 != 0)
      @(sampled);
    foreach (points[k])
      dense_queue.push_back(points[k]);
    wait_idle();
    timing.delete();
    for (int k = dense_start; k < dense_edges.size(); k++)
      timing.push_back(dense_edges[k] - dense_edges[dense_start]);
    for (int k = beat_start; k < result_beat_edges.size(); k++)
      timing.push_back(result_beat_edges[k] - dense_edges[dense_start]);
  endtask

  // register map, strobes and events in both core phases
  task automatic run_registers();
    logic [31:0] data;
    bit lost;
    int first_edge;
    int second_edge;
    logic [31:0] first_value;
    logic [31:0] second_value;
    set_gaps(0, 0, 0);
    axil_gap = 0;

    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_CONTROL, 0);
    expect_register(ADDRESS_STATUS, 0);
    for (int k = 7; k < 64; k += 7)
      expect_register(8'(4 * k), 0);
    axil_write(ADDRESS_ID, 32'hFFFF_FFFF);
    axil_write(ADDRESS_TILE_COUNT, 32'h1234_5678);
    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_TILE_COUNT, 0);

    // a long tile whose dense points wait until the busy counter has been read
    uniform_points(512);
    random_features();
    queue_coordinates(0);
    queue_features();
    load_gap = 70;
    while (tile_coordinates_edge < 0)
      @(sampled);
    wait_cycles(1200);
    expect_register(ADDRESS_STATUS, 32'h3, 32'h7);
    axil_read(ADDRESS_BUSY_CYCLES, first_value, lost, first_edge);
    wait_cycles(random_below(20));
    axil_read(ADDRESS_BUSY_CYCLES, second_value, lost, second_edge);
    if (second_value - first_value != second_edge - first_edge)
      fail($sformatf("BUSY_CYCLES advanced %0d in %0d cycles", second_value - first_value, second_edge - first_edge));

    // counter clears while the busy counter runs, with skewed address and data
    for (int k = 0; k < 6; k++) begin
      axil_write(ADDRESS_CONTROL, 32'h1, 4'(k), k % 3, (k / 3) * 2);
      wait_cycles(random_below(7));
      axil_read(ADDRESS_BUSY_CYCLES, data, lost, first_edge);
    end

    // dense traffic, with clears and reads, a read and a write in flight together
    uniform_dense(300);
    queue_dense();
    dense_gap = 40;
    result_gap = 30;
    for (int k = 0; k < 30; k++) begin
      fork
        axil_write(random_percent(50) ? ADDRESS_CONTROL : ADDRESS_STATUS, 32'h0000_0F01, 4'(random_word()),
                   random_below(3), random_below(3));
        axil_read(random_percent(50) ? ADDRESS_DENSE_COUNT : ADDRESS_RESULT_COUNT, data, lost, first_edge);
      join
      axil_read(ADDRESS_BUSY_CYCLES, data, lost, first_edge);
      axil_read(ADDRESS_STATUS, data, lost, first_edge);
      wait_cycles(random_below(30));
    end

    // status after the last dense point while results are held back
    while (dense_queue.size() > 0 || dense_valid)
      @(sampled);
    result_stall_left = 400;
    wait_cycles(20);
    expect_register(ADDRESS_STATUS, 32'h1, 32'h3);
    wait_idle();
    expect_register(ADDRESS_STATUS, 32'h0);
    expect_register(ADDRESS_TILE_COUNT, 1);
    axil_write(ADDRESS_CONTROL, 32'h0);
    axil_write(8'h84, 32'h1);
    expect_register(ADDRESS_TILE_COUNT, 1);
    axil_write(ADDRESS_CONTROL, 32'h1, 4'h0);
    expect_register(ADDRESS_TILE_COUNT, 0);
    expect_register(ADDRESS_DENSE_COUNT, 0);
    expect_register(ADDRESS_RESULT_COUNT, 0);
    expect_register(ADDRESS_BUSY_CYCLES, 0);

    // sticky bits against unmapped and zero writes
    tile_points = '{point_at(10, 10, 10), point_at(50, 10, 10), point_at(11, 10, 10)};
    random_features();
    add_dense(10, 10, 10);
    queue_tile(0);
    wait_idle();
    axil_write(8'h88, 32'h0000_0F00);
    axil_write(ADDRESS_STATUS, 32'h0000_00FF);
    expect_sticky(4'b0001);
    axil_write(ADDRESS_STATUS, 32'h0000_0100);
    expect_sticky(4'b0000);

    if (dense_phase_count[0] == 0 || dense_phase_count[1] == 0)
      fail("bench: dense points were not accepted in both core phases");
    if (result_phase_count[0] == 0 || result_phase_count[1] == 0)
      fail("bench: results were not sent in both core phases");

    check_read_edges();
  endtask

  // Queues a read held back so that its address is accepted on an axil_clk
  // edge at least four cycles ahead, and returns that edge.
  task automatic read_on_edge(input logic [7:0] address, output int target, output int ticket);
    while (read_phase != 0 || read_queue.size() > 0)
      @(sampled);
    target = cycle + 4 + (axil_edge ? 0 : 1);
    read_hold_until = target - 2;
    ticket = read_requested;
    queue_read(address);
  endtask

  task automatic expect_read_edge(input int ticket, input int target, input string event_name);
    while (read_finished <= ticket)
      @(sampled);
    if (read_lost[ticket] || read_edge[ticket] != target)
      fail($sformatf("bench: the read %s was not accepted on cycle %0d", event_name, target));
  endtask

  // a dense point accepted on the edge given, or as soon as possible for -1
  task automatic send_dense_point(input int target);
    int count;
    count = dense_edges.size();
    dense_hold_until = target < 0 ? cycle + 1 : target - 1;
    while (cycle < dense_hold_until)
      @(sampled);
    dense_hold_until = NEVER;
    while (dense_edges.size() == count)
      @(sampled);
    if (target >= 0 && dense_edges[count] != target)
      fail($sformatf("bench: dense point accepted on cycle %0d, not on cycle %0d", dense_edges[count], target));
  endtask

  task automatic wait_point_end();
    while (!(m_result_tvalid === 1'b1 && expected_group == 3))
      @(sampled);
  endtask

  // the last beat of the next point taken on the edge given, or as soon as possible for -1
  task automatic send_point_end(input int target);
    int count;
    count = result_edges.size();
    wait_point_end();
    result_hold_until = target < 0 ? cycle + 1 : target - 1;
    while (cycle < result_hold_until)
      @(sampled);
    result_hold_until = NEVER;
    while (result_edges.size() == count)
      @(sampled);
    if (target >= 0 && result_edges[count] != target)
      fail($sformatf("bench: last result beat of a point taken on cycle %0d, not on cycle %0d", result_edges[count], target));
  endtask

  // Reads whose addresses are accepted on the edge of an event that they must
  // leave out (a tile's first beat, a dense point, the tile's last dense point,
  // the last beat of a point and the end of the tile), and on the edge after a
  // dense point and a point's last beat, which they must count.
  task automatic check_read_edges();
    logic [7:0] end_reads [0:2];
    int target;
    int ticket;
    int last;
    end_reads = '{ADDRESS_TILE_COUNT, ADDRESS_STATUS, ADDRESS_BUSY_CYCLES};
    set_gaps(0, 0, 0);
    axil_gap = 0;
    for (int tile = 0; tile < 3; tile++) begin
      load_hold_until = NEVER;
      dense_hold_until = NEVER;
      result_hold_until = NEVER;
      uniform_points(24);
      random_features();
      near_dense(4, 8);
      queue_tile(0);

      // first beat
      while (s_load_tready !== 1'b1)
        @(sampled);
      read_on_edge(ADDRESS_STATUS, target, ticket);
      load_hold_until = target - 1;
      expect_read_edge(ticket, target, "on the edge of a tile's first beat");
      last = history_start.size() - 1;
      if (history_start[last] != target)
        fail($sformatf("bench: first beat of the tile accepted on cycle %0d, not on cycle %0d", history_start[last], target));

      // dense points
      wait_load_sent();
      while (s_dense_tready !== 1'b1)
        @(sampled);
      read_on_edge(ADDRESS_DENSE_COUNT, target, ticket);
      send_dense_point(target);
      expect_read_edge(ticket, target, "on the edge of a dense point");
      while (s_dense_tready !== 1'b1)
        @(sampled);
      read_on_edge(ADDRESS_DENSE_COUNT, target, ticket);
      send_dense_point(target - 1);
      expect_read_edge(ticket, target, "on the edge after a dense point");
      send_dense_point(-1);
      while (s_dense_tready !== 1'b1)
        @(sampled);
      read_on_edge(ADDRESS_STATUS, target, ticket);
      send_dense_point(target);
      expect_read_edge(ticket, target, "on the edge of the last dense point");

      // results, and the end of the tile two edges after its last beat
      wait_point_end();
      read_on_edge(ADDRESS_RESULT_COUNT, target, ticket);
      send_point_end(target);
      expect_read_edge(ticket, target, "on the edge of the last beat of a point");
      wait_point_end();
      read_on_edge(ADDRESS_RESULT_COUNT, target, ticket);
      send_point_end(target - 1);
      expect_read_edge(ticket, target, "on the edge after the last beat of a point");
      send_point_end(-1);
      wait_point_end();
      while (cycle < tile_features_edge + WRITE_END_EDGES)
        @(sampled);
      read_on_edge(end_reads[tile], target, ticket);
      send_point_end(target - 2);
      expect_read_edge(ticket, target, "on the edge of the tile's end");
      if (history_end_low[last] != target || history_end_high[last] != target)
        fail($sformatf("bench: tile end expected from cycle %0d to %0d, not on cycle %0d",
                       history_end_low[last], history_end_high[last], target));

      load_hold_until = -1;
      dense_hold_until = -1;
      result_hold_until = -1;
      wait_idle();
    end
    expect_register(ADDRESS_STATUS, 32'h0);
  endtask

  // core reset alone in mid-traffic, register traffic going on
  task automatic run_core_reset();
    background_reads = 1;
    background_writes = 1;
    fork
      background_reader();
      background_writer();
    join_none
    for (int k = 0; k < 6; k++) begin
      random_gaps();
      random_tile();
      random_tile();
      wait_cycles(50 + random_below(1500));
      assert_core_reset();
      wait_cycles(16);
      random_tile();
      release_core_reset();
      check_core_release();
      wait_cycles(random_below(200));
    end
    wait_idle();
    background_writes = 0;
    wait_cycles(600);
    background_reads = 0;
    wait_cycles(40);
    expect_register(ADDRESS_STATUS, 32'h0, 32'h0000_0F07);
  endtask

  // axi4-lite reset alone while the core streams
  task automatic run_axil_reset();
    int tiles;
    tiles = 0;
    background_reads = 1;
    fork
      background_reader();
    join_none
    for (int k = 0; k < 6; k++) begin
      random_gaps();
      random_tile();
      random_tile();
      tiles += 2;
      wait_cycles(50 + random_below(600));
      assert_axil_reset();
      queue_read(ADDRESS_DENSE_COUNT);
      wait_cycles(16);
      release_axil_reset();
      wait_cycles(20 + random_below(100));
    end
    wait_idle();
    background_reads = 0;
    wait_cycles(40);
    check_final_counts(tiles, dense_edges.size());
  endtask

  // both resets, in either order and together, from a random traffic state
  task automatic run_joint_reset();
    background_reads = 1;
    fork
      background_reader();
    join_none
    for (int k = 0; k < 6; k++) begin
      int gap;
      random_gaps();
      random_tile();
      random_tile();
      wait_cycles(50 + random_below(1200));
      gap = 1 + random_below(4);
      if (k % 3 == 0) begin
        assert_core_reset();
        wait_cycles(gap);
        assert_axil_reset();
      end else if (k % 3 == 1) begin
        assert_axil_reset();
        wait_cycles(gap);
        assert_core_reset();
      end else begin
        assert_core_reset();
        assert_axil_reset();
      end
      queue_read(ADDRESS_STATUS);
      wait_cycles(20);
      random_tile();
      release_core_reset();
      release_axil_reset();
      check_core_release();
      wait_cycles(random_below(100));
    end
    wait_idle();
    background_reads = 0;
    wait_cycles(40);
    expect_register(ADDRESS_STATUS, 32'h0, 32'h0000_0F07);
    check_test_mode_phase();
  endtask

  // With test_mode at 1 every clk edge is also an axil_clk edge, and
  // axil_phase must stay high. scan_en is held at 0 to keep the registers on
  // their functional inputs.
  task automatic check_test_mode_phase();
    phase_checking = 0;
    test_mode_drive = 1;
    wait_cycles(4);
    for (int k = 0; k < 32; k++) begin
      wait_cycles(1);
      if (!axil_edge)
        fail("axil_phase is not 1 in a cycle with test_mode at 1");
    end
    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_STATUS, 32'h0, 32'h0000_0007);

    // back to function through a joint reset, which clears the divider
    test_mode_drive = 0;
    assert_core_reset();
    assert_axil_reset();
    wait_cycles(20);
    release_core_reset();
    release_axil_reset();
    wait_cycles(RESET_RELEASE_CYCLES + 4);
    phase_checking = 1;
    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_STATUS, 32'h0, 32'h0000_0F07);
  endtask

  // each reset in each core cycle of a counter read (kind 0 core, 1 axi4-lite, 2 both)
  task automatic run_reset_sweep();
    set_gaps(0, 0, 0);
    axil_gap = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 8; offset++) begin
        logic [31:0] data;
        bit lost;
        int edge_number;
        int reset_edge;
        int known;
        int ticket;

        // an open tile with its dense stream paused
        uniform_points(30);
        random_features();
        uniform_dense(5 + random_below(5));
        foreach (tile_dense[k])
          dense_queue.push_back(tile_dense[k]);
        tile_dense.delete();
        queue_coordinates(0);
        queue_features();
        while (dense_queue.size() > 0 || dense_valid)
          @(sampled);
        wait_cycles(30);
        known = count_between(dense_edges, counter_base(cycle + 1), cycle + 1);

        // the read, and the reset a number of cycles after it is queued
        wait_axil_edge();
        ticket = read_requested;
        queue_read(ADDRESS_DENSE_COUNT);
        wait_cycles(offset);
        reset_edge = cycle + 1;
        if (kind != 1)
          assert_core_reset();
        if (kind != 0)
          assert_axil_reset();

        // minimum lengths, then the read if it is still waiting, and one more
        wait_cycles(kind == 2 ? 20 : 16);
        if (kind != 1)
          release_core_reset();
        if (kind != 0)
          release_axil_reset();
        while (read_finished <= ticket)
          @(sampled);
        data = read_data[ticket];
        lost = read_lost[ticket];
        edge_number = read_edge[ticket];
        $display("reset kind %0d at offset %0d: read %s, address accepted at cycle %0d, reset from cycle %0d",
                 kind, offset, lost ? "lost" : "completed", edge_number, reset_edge);
        if (kind == 0 && lost)
          fail("read lost in a core reset alone");
        if (!lost && (kind == 1 || edge_number <= reset_edge) && data != known)
          fail($sformatf("counter read %0d, expected %0d", data, known));
        if (!lost && kind != 1 && edge_number >= reset_edge + RESET_CLEAR_CYCLES && data != 0)
          fail($sformatf("counter read %0d after the core reset cleared it", data));
        if (!lost && kind != 1 && edge_number > reset_edge && data != known && data != 0)
          fail($sformatf("counter read %0d during the core reset, expected %0d or 0", data, known));
        if (kind == 1) begin
          expect_register(ADDRESS_DENSE_COUNT, known);
          add_dense(1, 1, 1);
          queue_dense();
        end else begin
          expect_register(ADDRESS_DENSE_COUNT, 0);
        end
        wait_idle();
      end
    end
    expect_register(ADDRESS_STATUS, 32'h0, 32'h0000_0F07);
  endtask

  // a tile whose dense points are kept back, so that it stays open and
  // BUSY_CYCLES counts every cycle from the clear that follows
  task automatic open_held_tile(input int dense_count, output logic [32:0] held [$]);
    uniform_points(64);
    random_features();
    uniform_dense(dense_count);
    held = tile_dense;
    tile_dense.delete();
    queue_coordinates(0);
    queue_features();
    wait_load_sent();
    axil_write(ADDRESS_CONTROL, 32'h1);
  endtask

  task automatic close_held_tile(input logic [32:0] held [$]);
    tile_dense = held;
    queue_dense();
    wait_idle();
    expect_register(ADDRESS_TILE_COUNT, 1);
    expect_register(ADDRESS_DENSE_COUNT, held.size());
    expect_register(ADDRESS_RESULT_COUNT, held.size());
  endtask

  // One write cut by an AXI4-Lite reset of the minimum length, counted in core
  // cycles from its presentation (kind 0 address alone, 1 data alone, 2 both),
  // then a write and a read presented during the reset and held to its release.
  // At odd offsets the master drops its valids on the next axil_clk edge
  // rather than with the reset, as a master with a synchronous reset would.
  task automatic cut_write(input int kind, input int offset, input logic [7:0] address, input logic [31:0] data);
    string names [0:2];
    int ticket;
    int accepted_edge;
    int reset_cycle;
    int after_write;
    int after_read;
    names = '{"address alone", "data alone", "address and data"};
    while (write_phase != 0 || read_phase != 0 || write_queue.size() > 0 || read_queue.size() > 0)
      @(sampled);

    response_hold = 1;
    ticket = queue_write(address, data, 4'hF, kind == 1 ? 15 : 0, kind == 0 ? 15 : 0);
    while (write_phase != 1 || write_finished != ticket)
      @(sampled);
    wait_cycles(offset);
    accepted_edge = write_phase == 2 ? write_data_edge : -1;
    valid_lag = offset % 2 == 1;
    reset_cycle = cycle;
    assert_axil_reset();
    response_hold = 0;
    wait_axil_edge();
    wait_axil_edge();
    valid_lag = 0;

    after_write = queue_write(ADDRESS_STATUS, 32'h0000_1000);
    after_read = read_requested;
    queue_read(ADDRESS_BUSY_CYCLES);
    while (cycle < reset_cycle + 16)
      @(sampled);
    release_axil_reset();
    while (write_finished <= after_write || read_finished <= after_read)
      @(sampled);
    $display("write of %s to %02h cut %0d cycles after it was presented: %s", names[kind], address, offset,
             accepted_edge < 0 ? "not accepted" : $sformatf("accepted on cycle %0d", accepted_edge));
  endtask

  // AXI4-Lite reset alone with a write in flight, against a tile held open so
  // that BUSY_CYCLES shows the edge of every clear, then while tiles stream
  task automatic run_axil_write_reset();
    logic [32:0] held_dense [$];
    int dense_before;
    int tiles;
    set_gaps(0, 0, 0);
    axil_gap = 0;

    // a sticky bit that every reset must leave alone
    tile_points = '{point_at(10, 10, 10), point_at(50, 10, 10), point_at(11, 10, 10)};
    random_features();
    add_dense(10, 10, 10);
    queue_tile(0);
    wait_idle();

    open_held_tile(24, held_dense);

    // counter clears cut in every core cycle of their transfer
    for (int kind = 2; kind >= 0; kind--) begin
      for (int offset = 0; offset < (kind == 2 ? 12 : 8); offset++)
        cut_write(kind, offset, ADDRESS_CONTROL, 32'h1);
    end

    // a W1C lost while its address waits, then one that acted with its response held
    cut_write(1, 5, ADDRESS_STATUS, 32'h0000_0100);
    expect_sticky(4'b0001);
    cut_write(2, 9, ADDRESS_STATUS, 32'h0000_0100);
    expect_sticky(4'b0000);

    close_held_tile(held_dense);

    // streaming tiles, with writes to unmapped addresses cut at random
    axil_write(ADDRESS_CONTROL, 32'h1);
    dense_before = dense_edges.size();
    tiles = 0;
    for (int k = 0; k < 6; k++) begin
      random_gaps();
      random_tile();
      random_tile();
      tiles += 2;
      wait_cycles(50 + random_below(400));
      cut_write(random_below(3), random_below(12), 8'h20 + 8'(4 * random_below(8)), random_word());
    end
    wait_idle();
    check_final_counts(tiles, dense_edges.size() - dense_before);
    expect_sticky(4'h0);
  endtask

  // BUSY_CYCLES carried into bit 16, read on consecutive edges across 2^16.
  // No register loads a counter, so the wrap at 2^32 would take 2^32 cycles
  // and is not reached here.
  task automatic run_counter_wrap();
    logic [32:0] held_dense [$];
    logic [31:0] value;
    logic [31:0] previous_value;
    int previous_edge;
    int edge_number;
    int clear_edge;
    int reads;
    bit lost;
    bit crossed;
    set_gaps(0, 0, 0);
    axil_gap = 0;
    cycle_limit = cycle + 100000;

    open_held_tile(16, held_dense);
    clear_edge = counter_clear_edges[counter_clear_edges.size() - 1];

    // sparse reads on the way up, each checked against the tile's history
    while (cycle + 8192 < clear_edge + 32'h1_0000 - 40) begin
      wait_cycles(8192);
      axil_read(ADDRESS_BUSY_CYCLES, value, lost, edge_number);
    end
    wait_cycles(clear_edge + 32'h1_0000 - 40 - cycle);

    // back-to-back reads across the carry
    previous_edge = -1;
    crossed = 0;
    reads = 0;
    while (!crossed && reads < 40) begin
      axil_read(ADDRESS_BUSY_CYCLES, value, lost, edge_number);
      reads++;
      if (lost) begin
        fail("BUSY_CYCLES read lost");
      end else begin
        if (previous_edge >= 0 && value - previous_value != 32'(edge_number - previous_edge)) begin
          fail($sformatf("BUSY_CYCLES went from %08h to %08h in %0d cycles",
                         previous_value, value, edge_number - previous_edge));
          previous_value = value;
          break;
        end
        if (previous_edge >= 0 && previous_value < 32'h1_0000 && value >= 32'h1_0000) begin
          crossed = 1;
          $display("BUSY_CYCLES read %08h then %08h across 2^16", previous_value, value);
        end
        previous_value = value;
        previous_edge = edge_number;
      end
    end
    if (!crossed)
      fail($sformatf("BUSY_CYCLES did not pass 2^16 in %0d reads (last %08h)", reads, previous_value));

    // the clear takes the upper half too
    axil_write(ADDRESS_CONTROL, 32'h1);
    axil_read(ADDRESS_BUSY_CYCLES, value, lost, edge_number);
    if (!lost && value[31:16] != 16'h0)
      fail($sformatf("CLEAR_COUNTERS left BUSY_CYCLES at %08h", value));

    close_held_tile(held_dense);
  endtask

  // vectors written by the reference model
  task automatic run_vectors();
    string cases;
    string name;
    int start;
    if (!$value$plusargs("cases=%s", cases))
      cases = "small";
    set_gaps(15, 15, 15);
    start = 0;
    for (int k = 0; k <= cases.len(); k++) begin
      if (k == cases.len() || cases[k] == ",") begin
        name = cases.substr(start, k - 1);
        start = k + 1;
        run_case(name);
      end
    end
  endtask

  // a word left at its marker means that the file was missing or short
  task automatic run_case(input string name);
    string folder;
    logic [136:0] marker;
    logic [31:0] sticky;
    marker = 137'({5{32'hDEAD_BEEF}});
    folder = {"tests/cases/", name, "/"};
    vector_sizes[0] = 32'hFFFF_FFFF;
    vector_sizes[1] = 32'hFFFF_FFFF;
    vector_sizes[2] = 32'hFFFF_FFFF;
    $readmemh({folder, "sizes.hex"}, vector_sizes);
    if (vector_sizes[0] == 32'hFFFF_FFFF || vector_sizes[1] == 32'hFFFF_FFFF || vector_sizes[2] == 32'hFFFF_FFFF) begin
      fail({"cannot read ", folder, "sizes.hex"});
      return;
    end
    if (vector_sizes[0] == 0 || vector_sizes[0] > VECTOR_LOAD_DEPTH || vector_sizes[1] == 0
        || vector_sizes[1] > VECTOR_DENSE_DEPTH || vector_sizes[2] != 4 * vector_sizes[1]) begin
      fail($sformatf("%ssizes.hex holds unusable counts %0d %0d %0d", folder, vector_sizes[0], vector_sizes[1], vector_sizes[2]));
      return;
    end
    vector_load[vector_sizes[0] - 1] = marker[129:0];
    vector_dense[vector_sizes[1] - 1] = marker[32:0];
    vector_result[vector_sizes[2] - 1] = marker;
    $readmemh({folder, "load.hex"}, vector_load);
    $readmemh({folder, "dense.hex"}, vector_dense);
    $readmemh({folder, "result.hex"}, vector_result);
    if (vector_load[vector_sizes[0] - 1] == marker[129:0] || vector_dense[vector_sizes[1] - 1] == marker[32:0]
        || vector_result[vector_sizes[2] - 1] == marker) begin
      fail({"cannot read every vector of ", folder});
      return;
    end
    $display("case %s: %0d load beats, %0d dense points, %0d result beats", name, vector_sizes[0], vector_sizes[1], vector_sizes[2]);
    vector_result_count = vector_sizes[2];
    vector_result_index = 0;
    vectors_active = 1;
    for (int k = 0; k < vector_sizes[0]; k++)
      load_queue.push_back(vector_load[k]);
    for (int k = 0; k < vector_sizes[1]; k++)
      dense_queue.push_back(vector_dense[k]);
    wait_idle();
    vectors_active = 0;
    if (vector_result_index != vector_result_count)
      fail($sformatf("%0d of %0d result beats of case %s seen", vector_result_index, vector_result_count, name));

    // sticky bits that the model's tiles set
    for (int k = 0; k < 64; k++)
      vector_status[k] = 32'hFFFF_FFFF;
    $readmemh({folder, "status.hex"}, vector_status);
    if (vector_status[0] == 32'hFFFF_FFFF) begin
      fail({"cannot read ", folder, "status.hex"});
      return;
    end
    sticky = '0;
    for (int k = 0; k < 64 && vector_status[k] != 32'hFFFF_FFFF; k++)
      sticky |= vector_status[k];
    expect_sticky(sticky[11:8]);
    axil_write(ADDRESS_STATUS, 32'h0000_1F00);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "random": run_random();
      "limits": run_limits();
      "malformed": run_malformed();
      "backpressure": run_backpressure();
      "overlap": run_overlap();
      "registers": run_registers();
      "read_edges": check_read_edges();
      "core_reset": run_core_reset();
      "axil_reset": run_axil_reset();
      "axil_write_reset": run_axil_write_reset();
      "joint_reset": run_joint_reset();
      "reset_sweep": run_reset_sweep();
      "counter_wrap": run_counter_wrap();
      "vectors": run_vectors();
      default: fail({"unknown test ", name});
    endcase
  endtask

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("%0d cycles, %0d tiles, %0d dense points, %0d result beats, %0d register reads, %0d register writes",
             cycle, tile_number, dense_edges.size(), result_beats, read_finished, write_finished);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  initial begin
    int start;
    model = new();
    errors = 0;
    finished = 0;
    monitoring = 0;
    axil_monitoring = 0;
    cycle = 0;
    clk = 0;
    rst_n = 1;
    axil_rst_n = 1;
    rst_n_drive = 1;
    axil_rst_n_drive = 1;
    test_mode = 0;
    test_mode_drive = 0;
    load_valid = 0;
    load_beat = '0;
    dense_valid = 0;
    dense_beat = '0;
    result_ready = 0;
    axil_awvalid = 0;
    axil_awaddr = '0;
    axil_wvalid = 0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 0;
    axil_arvalid = 0;
    axil_araddr = '0;
    axil_rready = 0;
    s_load_tvalid = 0;
    s_load_tdata = '0;
    s_load_tuser = 0;
    s_load_tlast = 0;
    s_dense_tvalid = 0;
    s_dense_tdata = '0;
    s_dense_tlast = 0;
    m_result_tready = 0;
    s_axil_awvalid = 0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 0;
    s_axil_arvalid = 0;
    s_axil_araddr = '0;
    s_axil_rready = 0;
    load_gap = 0;
    load_pause = '{0, 0, 0, 0};
    load_drift = 0;
    load_idle_left = 0;
    dense_gap = 0;
    result_gap = 0;
    result_stall_percent = 0;
    result_stall_length = 1;
    result_stall_left = 0;
    axil_gap = 20;
    load_hold_until = -1;
    dense_hold_until = -1;
    result_hold_until = -1;
    read_hold_until = -1;
    expected_group = 0;
    result_waiting = 0;
    result_waiting_beat = '0;
    constant_field = 0;
    result_beats = 0;
    tile_number = 0;
    tile_dense_closed = 0;
    tile_coordinates_edge = -1;
    tile_features_edge = -1;
    tile_dense_ready_edge = -1;
    tile_first_dense_edge = -1;
    tile_last_result_edge = -1;
    previous_last_result_edge = -1;
    previous_features_edge = -1;
    dense_phase_count = '{0, 0};
    result_phase_count = '{0, 0};
    core_in_reset = 0;
    core_reset_edge = -1000;
    core_release_edge = -1000;
    core_release_watch = 0;
    axil_in_reset = 0;
    axil_edges_since_release = 1000;
    axil_release_watch = 0;
    joint_reset_edge = -1000;
    joint_release_edge = -1000;
    joint_active = 0;
    phase_checking = 0;
    previous_phase = 0;
    registers_checked = 0;
    last_progress_edge = 0;
    clk_edge_time = 0;
    clk_edge_axil = 0;
    write_requested = 0;
    write_finished = 0;
    write_phase = 0;
    write_current = '0;
    write_address_edge = -1;
    write_data_edge = -1;
    write_response_due = -1;
    read_requested = 0;
    read_finished = 0;
    read_phase = 0;
    read_address = '0;
    read_address_edge = -1;
    read_response_due = -1;
    background_reads = 0;
    background_writes = 0;
    response_hold = 0;
    valid_lag = 0;
    write_release_watch = 0;
    counter_doubt_edge = -1;
    vectors_active = 0;
    vector_result_count = 0;
    vector_result_index = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    if (random_state == 0)
      random_state = 1;
    cycle_limit = 100000;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    fork
      run_clock();
    join_none
    start_up();

    // a list of tests runs them in order on one start
    start = 0;
    for (int k = 0; k <= test_name.len(); k++) begin
      if (k == test_name.len() || test_name[k] == ",") begin
        run_test(test_name.substr(start, k - 1));
        start = k + 1;
      end
    end
    finish_run();
  end

endmodule
