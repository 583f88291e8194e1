module fpi_slice_tb;

  localparam int QUEUE_THRESHOLD = 6;
  localparam int AGE_LIMIT = 31;
  localparam int WRITE_DELAY = 2;
  localparam int GATHER_DELAY = 1;
  localparam int RETURN_DELAY = 2;
  localparam int WAIT_BOUND = 162;
  localparam int RESET_LENGTH = 16;
  localparam int RESET_CLEAR_EDGES = 6;

  logic clk;
  logic rst_n;
  wire [3:0] scan_out;
  logic wr_valid;
  wire wr_ready;
  logic [7:0] wr_addr;
  logic [1:0] wr_group;
  logic [127:0] wr_data;
  wire wr_done;
  logic req_valid;
  wire req_ready;
  logic [7:0] req_addr;
  logic [1:0] req_group;
  logic [8:0] req_weight;
  wire ret_valid;
  wire [255:0] ret_data;

  fpi_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_en(1'b0),
    .scan_out(scan_out),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_group(wr_group),
    .wr_data(wr_data),
    .wr_done(wr_done),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_addr(req_addr),
    .req_group(req_group),
    .req_weight(req_weight),
    .ret_valid(ret_valid),
    .ret_data(ret_data)
  );

  typedef struct packed {
    int at;
    logic [7:0] address;
    logic [1:0] group;
    logic [127:0] data;
  } write_item;

  typedef struct packed {
    int at;
    logic [7:0] address;
    logic [1:0] group;
    logic [8:0] weight;
  } request_item;

  typedef struct packed {
    int number;
    int accepted;
    logic [7:0] address;
    logic [1:0] group;
    logic [127:0] data;
  } write_entry;

  typedef struct packed {
    int number;
    int accepted;
    logic [7:0] address;
    logic [1:0] group;
    logic [8:0] weight;
  } gather_entry;

  typedef struct packed {
    int due;
    int number;
    bit known;
    logic [255:0] data;
  } return_entry;

  string test_name;
  string revision;
  bit eco;
  real period_ns;
  int unsigned seed;
  longint unsigned random_state;
  int cycle;
  int cycle_limit;
  int errors;
  event sampled;
  bit checking;

  // drivers
  write_item write_items [$];
  request_item request_items [$];
  logic wr_valid_drive;
  logic [7:0] wr_addr_drive;
  logic [1:0] wr_group_drive;
  logic [127:0] wr_data_drive;
  logic req_valid_drive;
  logic [7:0] req_addr_drive;
  logic [1:0] req_group_drive;
  logic [8:0] req_weight_drive;
  logic rst_n_drive;

  // reference of the slice, stepped once an edge
  write_entry writes [$];
  gather_entry gathers [$];
  return_entry returns [$];
  int age;
  logic [127:0] memory [0:3][0:255];
  bit known [0:3][0:255];
  int writes_accepted;
  int gathers_accepted;
  int accepted_edge [int];
  int performed_edge [int];
  bit expect_done;
  bit expect_ret;
  bit expect_known;
  logic [255:0] expect_data;
  int expect_number;

  // spec bound, from the ports alone
  int done_pending [$];
  int done_count;
  int longest_wait;

  // what the arbitration met
  int gather_won;
  int write_won;
  int five_gather;
  int six_forced;
  int age_thirty_gather;
  int age_forced;
  int both_forced;
  int old_word_read;
  int new_word_read;
  int most_occupancy;
  int most_age;

  // resets in mid-traffic
  int reset_edges;
  int release_edge;
  int resets_applied;
  int unready_writes;
  int unready_requests;
  int most_queued_at_reset;
  int most_held_at_reset;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0t ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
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

  function automatic logic [127:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic logic [255:0] products(input logic [8:0] weight, input logic [127:0] word);
    logic [255:0] data;
    logic signed [15:0] product;
    for (int k = 0; k < 16; k++) begin
      product = $signed({1'b0, weight}) * $signed(word[8 * k +: 8]);
      data[16 * k +: 16] = product;
    end
    return data;
  endfunction

  // clock, inputs changed at the falling edge and sampled with the outputs at the rising edge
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
    wr_valid = wr_valid_drive;
    wr_addr = wr_addr_drive;
    wr_group = wr_group_drive;
    wr_data = wr_data_drive;
    req_valid = req_valid_drive;
    req_addr = req_addr_drive;
    req_group = req_group_drive;
    req_weight = req_weight_drive;
  end

  always @(posedge clk) begin
    cycle++;
    if (checking && rst_n === 1'b0) begin
      reset_edges++;
      check_reset();
      clear_reference();
    end else if (checking) begin
      if (reset_edges > 0) begin
        release_edge = cycle;
        reset_edges = 0;
      end
      check_outputs();
      check_wait();
      check_release();
      step_reference();
    end
    step_drivers();
    if (cycle > cycle_limit) begin
      fail("watchdog: cycle limit reached");
      finish_run();
    end
    -> sampled;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(sampled);
  endtask

  // outputs of the cycle that ends at this edge, against the edge before
  function automatic void check_outputs();
    if (wr_done !== expect_done)
      fail($sformatf("wr_done %b, expected %b", wr_done, expect_done));
    if (ret_valid !== expect_ret)
      fail($sformatf("ret_valid %b, expected %b (gather %0d)", ret_valid, expect_ret, expect_number));
    else if (expect_ret && expect_known && ret_data !== expect_data)
      fail($sformatf("ret_data of gather %0d: expected %064h, seen %064h", expect_number, expect_data, ret_data));
  endfunction

  // every write is performed at most WAIT_BOUND edges after its transfer
  function automatic void check_wait();
    int wait_edges;
    if (wr_done === 1'b1) begin
      if (done_pending.size() == 0) begin
        fail("wr_done without a write in the queue");
      end else begin
        wait_edges = cycle - 1 - done_pending.pop_front();
        if (wait_edges > longest_wait)
          longest_wait = wait_edges;
      end
      done_count++;
    end
    if (done_pending.size() > 0 && cycle - 1 - done_pending[0] > WAIT_BOUND)
      fail($sformatf("a write accepted at edge %0d was not performed within %0d edges", done_pending[0], WAIT_BOUND));
  endfunction

  // outputs held low in reset, as every core register is cleared within 6 cycles
  function automatic void check_reset();
    if (reset_edges < RESET_CLEAR_EDGES)
      return;
    if (wr_ready !== 1'b0 || req_ready !== 1'b0)
      fail($sformatf("wr_ready %b and req_ready %b at reset edge %0d", wr_ready, req_ready, reset_edges));
    if (wr_done !== 1'b0 || ret_valid !== 1'b0)
      fail($sformatf("wr_done %b and ret_valid %b at reset edge %0d", wr_done, ret_valid, reset_edges));
  endfunction

  // Everything in flight is lost in reset. A write that was accepted and not yet
  // seen on wr_done may still reach its macro, so its word is no longer known.
  function automatic void clear_reference();
    if (reset_edges == 1) begin
      if (writes.size() > most_queued_at_reset)
        most_queued_at_reset = writes.size();
      if (gathers.size() > most_held_at_reset)
        most_held_at_reset = gathers.size();
    end
    foreach (writes[k])
      known[writes[k].group][writes[k].address] = 0;
    if (wr_valid === 1'b1 && wr_ready === 1'b1)
      known[wr_group][wr_addr] = 0;
    writes.delete();
    gathers.delete();
    returns.delete();
    done_pending.delete();
    age = 0;
    expect_done = 0;
    expect_ret = 0;
  endfunction

  // offers refused just after a release, which the reference must not take
  function automatic void check_release();
    if (resets_applied == 0)
      return;
    if (cycle - release_edge <= 2) begin
      if (wr_valid === 1'b1 && wr_ready === 1'b0)
        unready_writes++;
      if (req_valid === 1'b1 && req_ready === 1'b0)
        unready_requests++;
    end
  endfunction

  function automatic int occupancy(input int edge_number);
    int count;
    count = 0;
    foreach (writes[k]) begin
      if (writes[k].accepted + WRITE_DELAY <= edge_number)
        count++;
    end
    return count;
  endfunction

  function automatic void step_reference();
    bit head;
    bit gather;
    bit collision;
    bit full;
    bit aged;
    bit write_go;
    bit gather_go;
    int queued;
    write_entry write;
    gather_entry request;
    return_entry returned;

    // arbitration of this edge
    queued = occupancy(cycle);
    head = writes.size() > 0 && writes[0].accepted + WRITE_DELAY <= cycle;
    gather = gathers.size() > 0 && gathers[0].accepted + GATHER_DELAY <= cycle;
    collision = head && gather && writes[0].group == gathers[0].group;
    full = queued >= QUEUE_THRESHOLD;
    aged = head && age >= AGE_LIMIT;
    write_go = head;
    gather_go = gather;
    if (collision) begin
      if (eco && !full && !aged)
        write_go = 0;
      else
        gather_go = 0;
    end
    if (queued > most_occupancy)
      most_occupancy = queued;
    if (head && age > most_age)
      most_age = age;

    if (collision) begin
      if (gather_go)
        gather_won++;
      else
        write_won++;
      if (gather_go && queued == QUEUE_THRESHOLD - 1)
        five_gather++;
      if (gather_go && age == AGE_LIMIT - 1)
        age_thirty_gather++;
      if (full && !aged)
        six_forced++;
      if (aged && !full)
        age_forced++;
      if (full && aged)
        both_forced++;
      if (writes[0].address == gathers[0].address) begin
        if (gather_go)
          old_word_read++;
        else
          new_word_read++;
      end
    end

    // macro accesses; a read sees the writes of earlier edges only
    if (gather_go) begin
      request = gathers.pop_front();
      returned.due = cycle + RETURN_DELAY;
      returned.number = request.number;
      returned.known = known[request.group][request.address];
      returned.data = products(request.weight, memory[request.group][request.address]);
      returns.push_back(returned);
    end
    if (write_go) begin
      write = writes.pop_front();
      memory[write.group][write.address] = write.data;
      known[write.group][write.address] = 1;
      performed_edge[write.number] = cycle;
    end
    expect_done = write_go;

    if (write_go || !head)
      age = 0;
    else
      age++;
    if (age > AGE_LIMIT)
      fail($sformatf("bench: the head's age reached %0d", age));
    if (queued > QUEUE_THRESHOLD)
      fail($sformatf("bench: the queue held %0d writes at an arbitration", queued));

    expect_ret = 0;
    if (returns.size() > 0 && returns[0].due == cycle) begin
      returned = returns.pop_front();
      expect_ret = 1;
      expect_known = returned.known;
      expect_data = returned.data;
      expect_number = returned.number;
    end

    // transfers of this edge
    if (wr_valid === 1'b1 && wr_ready === 1'b1) begin
      write.number = writes_accepted;
      write.accepted = cycle;
      write.address = wr_addr;
      write.group = wr_group;
      write.data = wr_data;
      writes.push_back(write);
      accepted_edge[writes_accepted] = cycle;
      done_pending.push_back(cycle);
      writes_accepted++;
    end
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      request.number = gathers_accepted;
      request.accepted = cycle;
      request.address = req_addr;
      request.group = req_group;
      request.weight = req_weight;
      gathers.push_back(request);
      gathers_accepted++;
    end
  endfunction

  // each item waits for its cycle and is then offered until taken
  function automatic void step_drivers();
    if (wr_valid_drive && wr_ready === 1'b1 && wr_valid === 1'b1)
      void'(write_items.pop_front());
    if (req_valid_drive && req_ready === 1'b1 && req_valid === 1'b1)
      void'(request_items.pop_front());
    wr_valid_drive = write_items.size() > 0 && write_items[0].at <= cycle;
    if (wr_valid_drive) begin
      wr_addr_drive = write_items[0].address;
      wr_group_drive = write_items[0].group;
      wr_data_drive = write_items[0].data;
    end
    req_valid_drive = request_items.size() > 0 && request_items[0].at <= cycle;
    if (req_valid_drive) begin
      req_addr_drive = request_items[0].address;
      req_group_drive = request_items[0].group;
      req_weight_drive = request_items[0].weight;
    end
  endfunction

  function automatic void add_write(input int at, input int address, input int group, input logic [127:0] data);
    write_item item;
    item.at = at;
    item.address = 8'(address);
    item.group = 2'(group);
    item.data = data;
    write_items.push_back(item);
  endfunction

  function automatic void add_request(input int at, input int address, input int group, input int weight);
    request_item item;
    item.at = at;
    item.address = 8'(address);
    item.group = 2'(group);
    item.weight = 9'(weight);
    request_items.push_back(item);
  endfunction

  // gathers of one macro on every edge, over addresses that hold known words
  function automatic void hammer(input int from, input int count, input int group);
    for (int k = 0; k < count; k++)
      add_request(from + k, 200 + k % 8, group, random_below(257));
  endfunction

  task automatic wait_quiet();
    while (write_items.size() > 0 || request_items.size() > 0 || writes.size() > 0 || gathers.size() > 0
           || returns.size() > 0 || wr_valid_drive || req_valid_drive)
      @(sampled);
    wait_cycles(4);
  endtask

  // known words at addresses 200 to 207 of every macro
  task automatic preload();
    for (int group = 0; group < 4; group++) begin
      for (int k = 0; k < 8; k++)
        add_write(cycle + 1, 200 + k, group, random_beat());
    end
    wait_quiet();
  endtask

  task automatic start_up();
    rst_n_drive = 0;
    wait_cycles(6);
    rst_n_drive = 1;
    while (!(wr_ready === 1'b1 && req_ready === 1'b1))
      @(sampled);
    wait_cycles(2);
    checking = 1;
    preload();
  endtask

  task automatic clear_counts();
    gather_won = 0;
    write_won = 0;
    five_gather = 0;
    six_forced = 0;
    age_thirty_gather = 0;
    age_forced = 0;
    both_forced = 0;
    old_word_read = 0;
    new_word_read = 0;
    most_occupancy = 0;
    most_age = 0;
  endtask

  // edges from the first write's transfer to the edge of each write's performance
  function automatic void expect_offsets(input string name, input int first, input int offsets [$]);
    string seen;
    bit differ;
    seen = "";
    differ = 0;
    foreach (offsets[k]) begin
      int offset;
      offset = performed_edge.exists(first + k) ? performed_edge[first + k] - accepted_edge[first] : -1;
      seen = {seen, $sformatf(" %0d", offset)};
      if (offset != offsets[k])
        differ = 1;
    end
    if (differ)
      fail($sformatf("%s: writes performed at edges%s after the first transfer", name, seen));
    else
      $display("%s: writes performed at edges%s after the first transfer", name, seen);
  endfunction

  function automatic void require(input bit condition, input string what);
    if (!condition)
      fail({"the run did not meet ", what});
  endfunction

  // a gather against a waiting write on its macro, on an address of that write, and with a write behind it
  task automatic run_gather_wins();
    int base_edge;
    int first;
    logic [127:0] old_word;
    clear_counts();

    base_edge = cycle + 2;
    add_write(base_edge, 5, 2, random_beat());
    add_request(base_edge + 1, 200, 2, 77);
    add_request(base_edge + 2, 201, 2, 256);
    add_request(base_edge + 3, 202, 1, 1);
    wait_quiet();

    old_word = random_beat();
    base_edge = cycle + 2;
    add_write(base_edge, 7, 3, old_word);
    add_write(base_edge + 20, 7, 3, ~old_word);
    add_request(base_edge + 21, 7, 3, 129);
    add_request(base_edge + 40, 7, 3, 129);
    wait_quiet();

    base_edge = cycle + 2;
    add_write(base_edge, 9, 0, random_beat());
    add_request(base_edge + 1, 203, 1, 3);
    wait_quiet();

    // a write for another macro waits behind the head
    base_edge = cycle + 2;
    first = writes_accepted;
    add_write(base_edge, 10, 0, random_beat());
    add_write(base_edge + 1, 11, 1, random_beat());
    hammer(base_edge + 1, 10, 0);
    wait_quiet();
    if (eco)
      expect_offsets("head of line", first, '{12, 13});
    else
      expect_offsets("head of line", first, '{2, 3});

    if (eco) begin
      require(gather_won >= 3, "a gather that wins over a waiting write");
      require(old_word_read == 1 && new_word_read == 0, "a gather that reads the word before its waiting write");
    end else begin
      require(gather_won == 0 && write_won >= 3, "a write that wins over a gather");
      require(new_word_read == 1, "a gather that reads the word after its write");
    end
  endtask

  // six writes in a row against gathers on every edge, then a write on every edge
  task automatic run_queue();
    int base_edge;
    int first;
    clear_counts();

    base_edge = cycle + 2;
    first = writes_accepted;
    for (int k = 0; k < 6; k++)
      add_write(base_edge + k, 20 + k, 0, random_beat());
    hammer(base_edge, 200, 0);
    wait_quiet();
    if (eco) begin
      expect_offsets("queue at five and six", first, '{7, 39, 71, 103, 135, 167});
      require(five_gather >= 1, "a gather that wins with five writes queued");
      require(six_forced >= 1, "a write forced by six writes queued");
    end else begin
      expect_offsets("queue at five and six", first, '{2, 3, 4, 5, 6, 7});
    end

    // the queue stays at six while a write joins on every edge
    clear_counts();
    base_edge = cycle + 2;
    for (int k = 0; k < 30; k++)
      add_write(base_edge + k, 40 + k, 3, random_beat());
    hammer(base_edge, 60, 3);
    wait_quiet();
    $display("queue held: %0d edges forced by the queue, at most %0d writes queued", six_forced, most_occupancy);
    if (eco)
      require(six_forced >= 24 && most_occupancy == QUEUE_THRESHOLD, "a queue held at six");
    else
      require(most_occupancy <= 1 && gather_won == 0, "a queue that never grows");
  endtask

  // one write against gathers on every edge, a write whose queue empties, and a second head
  task automatic run_age();
    int base_edge;
    int first;
    clear_counts();

    base_edge = cycle + 2;
    first = writes_accepted;
    add_write(base_edge, 30, 0, random_beat());
    hammer(base_edge, 45, 0);
    wait_quiet();
    if (eco) begin
      expect_offsets("age at 30 and 31", first, '{33});
      require(age_thirty_gather == 1 && age_forced == 1, "a head that loses at age 30 and wins at age 31");
    end else begin
      expect_offsets("age at 30 and 31", first, '{2});
    end

    // the age clears when the head leaves with nothing behind it
    base_edge = cycle + 2;
    first = writes_accepted;
    add_write(base_edge, 31, 1, random_beat());
    hammer(base_edge, 14, 1);
    add_write(base_edge + 40, 32, 1, random_beat());
    hammer(base_edge + 40, 45, 1);
    wait_quiet();
    if (eco)
      expect_offsets("age after an empty queue", first, '{15, 73});
    else
      expect_offsets("age after an empty queue", first, '{2, 42});

    // the next head starts at age 0
    base_edge = cycle + 2;
    first = writes_accepted;
    add_write(base_edge, 33, 2, random_beat());
    add_write(base_edge + 1, 34, 2, random_beat());
    hammer(base_edge, 90, 2);
    wait_quiet();
    if (eco) begin
      expect_offsets("second head", first, '{33, 65});
      require(most_age == AGE_LIMIT && age_forced == 4, "heads forced by their age alone");
    end else begin
      expect_offsets("second head", first, '{2, 3});
    end
  endtask

  // the queue reaches six on the edge on which the head's age reaches 31
  task automatic run_both();
    int base_edge;
    int first;
    clear_counts();
    base_edge = cycle + 2;
    first = writes_accepted;
    add_write(base_edge, 50, 1, random_beat());
    for (int k = 27; k < 32; k++)
      add_write(base_edge + k, 50 + k, 1, random_beat());
    hammer(base_edge, 200, 1);
    wait_quiet();
    if (eco) begin
      expect_offsets("both rules", first, '{33, 65, 97, 129, 161, 193});
      require(both_forced == 1 && six_forced == 0, "a head forced by the queue and its age on one edge");
    end else begin
      expect_offsets("both rules", first, '{2, 29, 30, 31, 32, 33});
    end
  endtask

  // The traffic of one slice in the top's workload. The features of 256 points arrive
  // as four group writes on consecutive edges every 16 edges. Then 1,024 dense points
  // follow at 5 edges a point, and each of a point's three neighbours lies in this
  // slice with a probability of 1 in 4 and is gathered as four requests whose groups
  // follow the top's rotation.
  task automatic run_workload();
    int at;
    int start;
    int address;
    int weight;
    clear_counts();

    at = cycle + 2;
    for (int point = 0; point < 256; point++) begin
      for (int k = 0; k < 4; k++)
        add_write(at + 16 * point + k, point, (point + k) % 4, random_beat());
    end
    wait_quiet();

    start = cycle + 2;
    at = start;
    for (int point = 0; point < 1024; point++) begin
      if (at < start + 5 * point)
        at = start + 5 * point;
      for (int neighbour = 0; neighbour < 3; neighbour++) begin
        if (random_below(4) == 0) begin
          address = random_below(256);
          weight = random_below(257);
          for (int k = 0; k < 4; k++) begin
            add_request(at, address, at % 4, weight);
            at++;
          end
        end
      end
    end
    wait_quiet();
    $display("workload: %0d edges of dense points, %0d gathers, %0d collisions", cycle - start, gathers_accepted, gather_won + write_won);
    require(gather_won + write_won == 0, "gathers that never meet a write");
  endtask

  // A core reset cuts traffic that keeps the queue full and gathers held. In round 0
  // the offers go on through the reset. Later rounds offer a write and a gather from
  // two edges before the release, from the release edge and from the edge after it,
  // and read the written word back once it is done.
  task automatic run_reset();
    int base_edge;
    int release_at;
    int address;
    int offsets [3] = '{-2, 0, 1};
    clear_counts();

    for (int round = 0; round < 6; round++) begin
      base_edge = cycle + 2;
      for (int k = 0; k < 60; k++) begin
        if (random_below(100) < 60)
          add_write(base_edge + k, 200 + random_below(8), round % 4, random_beat());
      end
      hammer(base_edge, 120, round % 4);
      wait_cycles(20 + random_below(60));

      // reset in mid-traffic
      rst_n_drive = 0;
      resets_applied++;
      release_at = cycle + RESET_LENGTH + 1;
      if (round > 0) begin
        write_items.delete();
        request_items.delete();
        address = 100 + round;
        add_write(release_at + offsets[(round - 1) % 3], address, (round + 1) % 4, random_beat());
        add_request(release_at + offsets[(round - 1) % 3], 200 + round, (round + 2) % 4, random_below(257));
        add_request(release_at + 60, address, (round + 1) % 4, random_below(257));
      end
      wait_cycles(RESET_LENGTH);
      rst_n_drive = 1;
      wait_quiet();
    end

    $display("resets: %0d applied, at most %0d writes queued and %0d gathers pending at an assertion",
             resets_applied, most_queued_at_reset, most_held_at_reset);
    $display("offers refused after a release: %0d writes, %0d gathers", unready_writes, unready_requests);
    require(most_queued_at_reset >= (eco ? 3 : 1) && most_held_at_reset >= 1, "a reset with writes queued and a gather pending");
    require(unready_writes >= 2 && unready_requests >= 2, "writes and gathers offered while the readies are low after a release");
  endtask

  // random traffic, mostly on the macro of the last write, over few addresses
  task automatic run_random();
    int group;
    int at;
    clear_counts();
    group = 0;
    at = cycle + 2;
    for (int phase = 0; phase < 12; phase++) begin
      int write_percent;
      int request_percent;
      int hot_percent;
      int length;
      write_percent = random_below(4) == 0 ? 90 : random_below(60);
      request_percent = 50 + random_below(51);
      hot_percent = random_below(101);
      length = 100 + random_below(300);

      // dense writes and then rare ones against a stream of gathers on their macro,
      // so that the queue fills and heads age
      if (phase % 3 == 1) begin
        write_percent = 80 + random_below(21);
        request_percent = 100;
        hot_percent = 100;
      end
      if (phase % 3 == 2) begin
        write_percent = 2 + random_below(4);
        request_percent = 100;
        hot_percent = 100;
      end
      for (int k = 0; k < length; k++) begin
        if (random_below(100) < write_percent) begin
          group = random_below(4);
          add_write(at, 200 + random_below(8), group, random_beat());
        end
        if (random_below(100) < request_percent)
          add_request(at, 200 + random_below(8), random_below(100) < hot_percent ? group : random_below(4), random_below(257));
        at++;
      end
    end
    wait_quiet();
    $display("collisions: %0d to the gather, %0d to the write; forced by the queue %0d, by the age %0d, by both %0d",
             gather_won, write_won, six_forced, age_forced, both_forced);
    $display("at most %0d writes queued and age %0d; longest wait %0d edges; same address %0d old, %0d new",
             most_occupancy, most_age, longest_wait, old_word_read, new_word_read);
    if (eco)
      require(gather_won > 100 && six_forced > 0 && age_forced > 0, "gathers that win and writes forced by each rule");
    else
      require(gather_won == 0 && write_won > 100, "writes that win");
  endtask

  function automatic void finish_run();
    $display("%0d cycles, %0d writes and %0d gathers accepted, %0d writes performed, longest write wait %0d edges",
             cycle, writes_accepted, gathers_accepted, done_count, longest_wait);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  initial begin
    errors = 0;
    cycle = 0;
    checking = 0;
    clk = 0;
    rst_n = 0;
    rst_n_drive = 0;
    wr_valid = 0;
    wr_addr = '0;
    wr_group = '0;
    wr_data = '0;
    req_valid = 0;
    req_addr = '0;
    req_group = '0;
    req_weight = '0;
    wr_valid_drive = 0;
    wr_addr_drive = '0;
    wr_group_drive = '0;
    wr_data_drive = '0;
    req_valid_drive = 0;
    req_addr_drive = '0;
    req_group_drive = '0;
    req_weight_drive = '0;
    age = 0;
    writes_accepted = 0;
    gathers_accepted = 0;
    expect_done = 0;
    expect_ret = 0;
    expect_known = 0;
    expect_data = '0;
    expect_number = 0;
    done_count = 0;
    longest_wait = 0;
    reset_edges = 0;
    release_edge = 0;
    resets_applied = 0;
    unready_writes = 0;
    unready_requests = 0;
    most_queued_at_reset = 0;
    most_held_at_reset = 0;
    for (int group = 0; group < 4; group++) begin
      for (int address = 0; address < 256; address++)
        known[group][address] = 0;
    end
    clear_counts();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("revision=%s", revision))
      revision = "eco";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    cycle_limit = 40000;
    $display("test %s, revision %s, seed %0d, clk period %0.3f ns", test_name, revision, seed, period_ns);
    if (revision == "eco")
      eco = 1;
    else if (revision == "base")
      eco = 0;
    else
      fail({"unknown revision ", revision});

    fork
      run_clock();
    join_none
    start_up();
    case (test_name)
      "gather_wins": run_gather_wins();
      "queue": run_queue();
      "age": run_age();
      "both": run_both();
      "random": run_random();
      "reset": run_reset();
      "workload": run_workload();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
