`timescale 1ns/1ps

module free_tb;

  localparam int WORDS = 256;
  localparam int RESERVE = 4;
  // room follows a take at the next edge and a release four edges later
  localparam int TAKE_TO_ROOM = 1;
  localparam int RELEASE_TO_ROOM = 4;
  localparam int RANDOM_CYCLES = 60000;
  localparam int PAIRED_MIN = 5000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4545 clk = ~clk;

  logic       take = 1'b0;
  logic       commit = 1'b0;
  logic [7:0] take_addr;
  logic       room;
  logic       release_a = 1'b0;
  logic [7:0] release_a_addr = '0;
  logic       release_b = 1'b0;
  logic [7:0] release_b_addr = '0;

  slice_bufmgr_free dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .take           (take),
    .rewind         (1'b0),
    .commit         (commit),
    .take_addr      (take_addr),
    .room           (room),
    .release_a      (release_a),
    .release_a_addr (release_a_addr),
    .release_b      (release_b),
    .release_b_addr (release_b_addr)
  );

  int cycle = 0;
  int errors = 0;

  // sender, with rx_ready two registers behind room and a take one register after acceptance
  logic sending = 1'b0;
  int   send_every = 1;
  logic ready_next = 1'b0;
  logic rx_ready = 1'b0;
  logic accepted = 1'b0;
  int   cell_words = 0;

  // release schedule, one word an edge on the chosen port
  int   release_queue [$];
  logic release_on_b = 1'b0;
  logic release_alternate = 1'b0;

  // a second schedule on port b, so that both ports can free a word in one edge
  int   paired_queue [$];
  logic port_b_busy;
  int   paired_edges = 0;

  // word accounting
  logic in_use [WORDS];
  int   taken [$];
  int   take_total = 0;
  int   release_total = 0;
  int   take_history [8];
  int   release_history [8];
  int   free_seen;
  int   failures_shown = 0;
  logic checking = 1'b0;

  task automatic error(input string text);
    errors++;
    if (failures_shown < 10) begin
      $display("FAIL: cycle %0d: %s", cycle, text);
      failures_shown++;
    end
  endtask

  initial begin
    for (int word = 0; word < WORDS; word++) begin
      in_use[word] = 1'b0;
    end
    for (int step = 0; step < 8; step++) begin
      take_history[step] = 0;
      release_history[step] = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (checking) begin
      // room against the free count
      free_seen = WORDS - take_history[(cycle + 8 - TAKE_TO_ROOM) % 8]
                  + release_history[(cycle + 8 - RELEASE_TO_ROOM) % 8];
      if (!room && free_seen > RESERVE) begin
        error($sformatf("room low with %0d words free, reserve %0d", free_seen, RESERVE));
      end
      if (room && free_seen <= RESERVE) begin
        error($sformatf("room high with %0d words free, reserve %0d", free_seen, RESERVE));
      end

      // words taken and freed at this edge
      if (take) begin
        if (in_use[take_addr]) begin
          error($sformatf("word %0d taken while in use", take_addr));
        end
        in_use[take_addr] = 1'b1;
        taken.push_back(int'(take_addr));
        take_total++;
      end
      if (release_a) begin
        if (!in_use[release_a_addr]) begin
          error($sformatf("word %0d released on a while free", release_a_addr));
        end
        in_use[release_a_addr] = 1'b0;
        release_total++;
      end
      if (release_b) begin
        if (!in_use[release_b_addr]) begin
          error($sformatf("word %0d released on b while free", release_b_addr));
        end
        in_use[release_b_addr] = 1'b0;
        release_total++;
      end
    end
    take_history[cycle % 8] = take_total;
    release_history[cycle % 8] = release_total;

    // sender
    ready_next <= rst_n && room;
    rx_ready <= ready_next;
    accepted <= sending && rx_ready && cycle % send_every == 0;
    take <= accepted;
    commit <= 1'b0;
    if (accepted) begin
      commit <= cell_words == 7;
      cell_words <= (cell_words + 1) % 8;
    end

    // releases
    if (release_a && release_b) begin
      paired_edges++;
    end
    release_a <= 1'b0;
    release_b <= 1'b0;
    port_b_busy = 1'b0;
    if (release_queue.size() != 0) begin
      if (release_on_b) begin
        release_b <= 1'b1;
        release_b_addr <= 8'(release_queue.pop_front());
        port_b_busy = 1'b1;
      end else begin
        release_a <= 1'b1;
        release_a_addr <= 8'(release_queue.pop_front());
      end
      if (release_alternate) begin
        release_on_b <= !release_on_b;
      end
    end
    if (paired_queue.size() != 0 && !port_b_busy) begin
      release_b <= 1'b1;
      release_b_addr <= 8'(paired_queue.pop_front());
    end
  end

  function automatic int words_in_use();
    return take_total - release_total;
  endfunction

  logic [31:0] random_state = 32'd1;

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(limit));
  endfunction

  function automatic int pick_taken();
    int index;
    int word;
    index = random_below(taken.size());
    word = taken[index];
    taken.delete(index);
    return word;
  endfunction

  task automatic idle(input int n);
    repeat (n) @(posedge clk);
  endtask

  // a sender that never pauses fills the last words from the reserve, a paced one stops short of them
  task automatic fill(input int every, input int expected, input string name);
    send_every = every;
    sending = 1'b1;
    idle(WORDS * every + 64);
    sending = 1'b0;
    idle(16);
    if (words_in_use() != expected) begin
      error($sformatf("%s: %0d words in use, expected %0d", name, words_in_use(), expected));
    end
  endtask

  task automatic free_all(input logic alternate);
    int count;
    count = taken.size();
    release_on_b = 1'b0;
    release_alternate = alternate;
    for (int index = 0; index < count; index++) begin
      release_queue.push_back(taken.pop_front());
    end
    idle(count + 16);
  endtask

  task automatic free_group(input int group, input int count);
    int kept [$];
    foreach (taken[index]) begin
      if (taken[index] / 16 == group && count > 0) begin
        count--;
        release_queue.push_back(taken[index]);
      end else begin
        kept.push_back(taken[index]);
      end
    end
    taken = kept;
    release_on_b = 1'b0;
    release_alternate = 1'b0;
    idle(32);
  endtask

  // Words are freed on both ports at random, each port at the same rate, in phases that fill the buffer
  // or drain it. Any word that the unit loses shows as room low above the reserve and as a short fill at
  // the end.
  task automatic random_run(input int cycles);
    int rate;
    int phase_left;
    int count;
    phase_left = 0;
    rate = 0;
    send_every = 1;
    release_on_b = 1'b0;
    release_alternate = 1'b0;
    repeat (cycles) begin
      if (phase_left == 0) begin
        rate = 20 + random_below(50);
        phase_left = 200 + random_below(800);
        sending = random_below(8) != 0;
      end
      phase_left--;
      @(posedge clk);
      if (taken.size() != 0 && random_below(100) < rate) begin
        release_queue.push_back(pick_taken());
      end
      if (taken.size() != 0 && random_below(100) < rate) begin
        paired_queue.push_back(pick_taken());
      end
    end
    sending = 1'b0;
    idle(16);

    // the rest in pairs
    count = taken.size();
    while (taken.size() != 0) begin
      release_queue.push_back(pick_taken());
      if (taken.size() != 0) begin
        paired_queue.push_back(pick_taken());
      end
    end
    idle(count + 16);
  endtask

  initial begin
    if ($value$plusargs("seed=%d", random_state) && random_state == 0) begin
      random_state = 32'd1;
    end
    idle(4);
    rst_n = 1'b1;
    idle(32);
    checking = 1'b1;

    // fill from empty, so the last free words lie in the last group
    fill(1, WORDS, "fill");

    // free three groups and refill
    free_group(3, 16);
    free_group(7, 16);
    free_group(12, 16);
    fill(1, WORDS, "refill of three groups");

    // refill with the last free words in one group
    free_group(3, 2);
    free_group(12, 16);
    fill(1, WORDS, "refill ending in one group");

    // drain in the order taken, so freed words arrive a group at a time
    free_all(1'b0);
    if (words_in_use() != 0 || !room) begin
      error($sformatf("%0d words in use after the drain, room %0d", words_in_use(), room));
    end

    // paced fill, then a drain on both ports in turn
    fill(2, WORDS - 2, "paced fill");
    free_all(1'b1);

    // fill again after a whole drain
    fill(1, WORDS, "fill after drain");
    free_all(1'b0);

    // frees on both ports in the same edge
    random_run(RANDOM_CYCLES);
    if (words_in_use() != 0 || !room) begin
      error($sformatf("%0d words in use after the random run, room %0d", words_in_use(), room));
    end
    $display("random run: %0d cycles, %0d edges freed a word on both ports", RANDOM_CYCLES, paired_edges);
    if (paired_edges < PAIRED_MIN) begin
      error($sformatf("%0d edges freed a word on both ports, expected at least %0d", paired_edges, PAIRED_MIN));
    end
    fill(1, WORDS, "fill after the random run");
    free_all(1'b0);

    if (words_in_use() != 0) begin
      error($sformatf("%0d words in use at the end", words_in_use()));
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #80000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
