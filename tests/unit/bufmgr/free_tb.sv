`timescale 1ns/1ps

module free_tb;

  localparam int WORDS = 256;
  localparam int RESERVE = 4;
  // room follows a take at the next edge, a release four edges later, and a
  // dropped cell from the edge that raises rewind_next
  localparam int TAKE_TO_ROOM = 1;
  localparam int RELEASE_TO_ROOM = 4;
  localparam int DROP_TO_ROOM = 1;
  localparam int RANDOM_CYCLES = 60000;
  localparam int PAIRED_MIN = 5000;
  localparam int DROP_CYCLES = 40000;
  localparam int DROP_MIN = 1000;
  localparam int DROP_NEAR_FULL_MIN = 50;

  // what the sender does with a word, when a plan is given
  localparam int WORD_NEXT = 0;
  localparam int WORD_LAST = 1;
  localparam int WORD_RESTART = 2;
  localparam int WORD_DISCARD = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4545 clk = ~clk;

  logic       take = 1'b0;
  logic       rewind = 1'b0;
  logic       rewind_next = 1'b0;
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
    .rewind         (rewind),
    .rewind_next    (rewind_next),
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
  logic accepted_last = 1'b0;
  int   cell_words = 0;
  int   cell_length = 8;

  // Framing drops: a word either ends the open cell and starts a new one (a second sop) or is dropped with
  // it. Words are taken from a plan while it lasts, otherwise cells are 8 words long, or 2 to 8 with drops
  // at random while drop_percent is not zero.
  int   word_plan [$];
  int   drop_percent = 0;
  logic closing = 1'b0;
  int   word_action;
  logic word_moves;
  int   drops = 0;
  int   drops_near_full = 0;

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
  int   drop_total = 0;
  int   rewound_total = 0;
  int   take_history [8];
  int   release_history [8];
  int   drop_history [8];
  int   open_cell [$];
  logic in_open_cell [WORDS];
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
      in_open_cell[word] = 1'b0;
    end
    for (int step = 0; step < 8; step++) begin
      take_history[step] = 0;
      release_history[step] = 0;
      drop_history[step] = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (checking) begin
      // room against the free count
      free_seen = WORDS - take_history[(cycle + 8 - TAKE_TO_ROOM) % 8]
                  + release_history[(cycle + 8 - RELEASE_TO_ROOM) % 8]
                  + drop_history[(cycle + 8 - DROP_TO_ROOM) % 8];
      if (!room && free_seen > RESERVE) begin
        error($sformatf("room low with %0d words free, reserve %0d", free_seen, RESERVE));
      end
      if (room && free_seen <= RESERVE) begin
        error($sformatf("room high with %0d words free, reserve %0d", free_seen, RESERVE));
      end

      // words taken, given back and freed at this edge; a rewind gives back the
      // open cell before the take of the same edge
      if (rewind) begin
        foreach (open_cell[index]) begin
          in_use[open_cell[index]] = 1'b0;
          in_open_cell[open_cell[index]] = 1'b0;
          for (int place = 0; place < taken.size(); place++) begin
            if (taken[place] == open_cell[index]) begin
              taken.delete(place);
              break;
            end
          end
          rewound_total++;
        end
        open_cell.delete();
      end
      if (take) begin
        if (dut.write_ptr == dut.take_from) begin
          error("take from an empty FIFO");
        end
        if (in_use[take_addr]) begin
          error($sformatf("word %0d taken while in use", take_addr));
        end
        in_use[take_addr] = 1'b1;
        taken.push_back(int'(take_addr));
        take_total++;
        open_cell.push_back(int'(take_addr));
        in_open_cell[take_addr] = 1'b1;
        if (commit) begin
          foreach (open_cell[index]) begin
            in_open_cell[open_cell[index]] = 1'b0;
          end
          open_cell.delete();
        end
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
    // sender
    ready_next <= rst_n && room;
    rx_ready <= ready_next;
    take <= accepted;
    commit <= accepted_last;
    rewind <= rewind_next;
    accepted <= 1'b0;
    accepted_last <= 1'b0;
    rewind_next <= 1'b0;
    word_moves = sending && rx_ready && cycle % send_every == 0 && !(closing && cell_words == 0);
    if (word_moves) begin
      if (word_plan.size() != 0) begin
        word_action = word_plan.pop_front();
      end else if (cell_words != 0 && drop_percent != 0 && random_below(100) < drop_percent) begin
        word_action = random_below(2) == 0 ? WORD_RESTART : WORD_DISCARD;
      end else begin
        word_action = cell_words + 1 == cell_length ? WORD_LAST : WORD_NEXT;
      end
      if (word_action == WORD_RESTART || word_action == WORD_DISCARD) begin
        rewind_next <= 1'b1;
        drop_total += cell_words;
        drops++;
        if (words_in_use() >= WORDS - 12) begin
          drops_near_full++;
        end
        cell_words = 0;
      end
      if (word_action != WORD_DISCARD) begin
        accepted <= 1'b1;
        accepted_last <= word_action == WORD_LAST;
        cell_words = word_action == WORD_LAST ? 0 : cell_words + 1;
      end
      if (cell_words == 0 && drop_percent != 0) begin
        cell_length = 2 + random_below(7);
      end
    end
    take_history[cycle % 8] = take_total;
    release_history[cycle % 8] = release_total;
    drop_history[cycle % 8] = drop_total;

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
    return take_total - release_total - rewound_total;
  endfunction

  logic [31:0] random_state = 32'd1;

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(limit));
  endfunction

  // a word of a whole cell, or -1 if the pick falls in the open cell
  function automatic int pick_whole();
    int index;
    int word;
    index = random_below(taken.size());
    word = taken[index];
    if (in_open_cell[word]) begin
      return -1;
    end
    taken.delete(index);
    return word;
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

  task automatic free_whole();
    int count;
    int word;
    count = taken.size();
    for (int index = 0; index < count; index++) begin
      word = taken.pop_front();
      if (in_open_cell[word]) begin
        taken.push_back(word);
      end else begin
        release_queue.push_back(word);
      end
    end
    idle(count + 16);
  endtask

  // the sender ends its open cell, so that a drop gives back no word freed before
  task automatic close_cell();
    closing = 1'b1;
    sending = 1'b1;
    while (cell_words != 0) begin
      @(posedge clk);
    end
    sending = 1'b0;
    closing = 1'b0;
    idle(16);
  endtask

  // 251 words in whole cells, two words of a cell that a new sop drops, then 8-word cells from a sender
  // that never pauses. The two words count free from the drop, so the buffer still fills to the last word.
  task automatic drop_near_full();
    for (int count = 0; count < 31; count++) begin
      repeat (7) word_plan.push_back(WORD_NEXT);
      word_plan.push_back(WORD_LAST);
    end
    word_plan.push_back(WORD_NEXT);
    word_plan.push_back(WORD_NEXT);
    word_plan.push_back(WORD_LAST);
    word_plan.push_back(WORD_NEXT);
    word_plan.push_back(WORD_NEXT);
    word_plan.push_back(WORD_RESTART);
    cell_length = 8;
    fill(1, WORDS, "fill across a framing drop");
    if (rewound_total != drop_total) begin
      error($sformatf("%0d words given back for %0d dropped", rewound_total, drop_total));
    end
  endtask

  // frees on both ports and framing drops at random; only whole cells are freed,
  // and the sender ends its last cell before the drain
  task automatic drop_run(input int cycles);
    int rate;
    int phase_left;
    int word;
    phase_left = 0;
    rate = 0;
    send_every = 1;
    release_on_b = 1'b0;
    release_alternate = 1'b0;
    drop_percent = 15;
    repeat (cycles) begin
      if (phase_left == 0) begin
        rate = 10 + random_below(50);
        phase_left = 200 + random_below(800);
        sending = random_below(8) != 0;
      end
      phase_left--;
      @(posedge clk);
      if (taken.size() != 0 && random_below(100) < rate) begin
        word = pick_whole();
        if (word >= 0) begin
          release_queue.push_back(word);
        end
      end
      if (taken.size() != 0 && random_below(100) < rate) begin
        word = pick_whole();
        if (word >= 0) begin
          paired_queue.push_back(word);
        end
      end
    end
    drop_percent = 0;
    sending = 1'b0;
    idle(16);
    free_whole();
    close_cell();
    cell_length = 8;
    while (taken.size() != 0) begin
      release_queue.push_back(pick_taken());
      if (taken.size() != 0) begin
        paired_queue.push_back(pick_taken());
      end
    end
    idle(WORDS + 16);
    if (rewound_total != drop_total) begin
      error($sformatf("%0d words given back for %0d dropped", rewound_total, drop_total));
    end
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

    // framing drops
    close_cell();
    free_all(1'b0);
    drop_near_full();
    free_whole();
    close_cell();
    free_all(1'b0);
    drop_run(DROP_CYCLES);
    if (words_in_use() != 0 || !room) begin
      error($sformatf("%0d words in use after the drop run, room %0d", words_in_use(), room));
    end
    $display("drop run: %0d cycles, %0d framing drops, %0d of them within 12 words of a full buffer", DROP_CYCLES,
             drops, drops_near_full);
    if (drops < DROP_MIN || drops_near_full < DROP_NEAR_FULL_MIN) begin
      error($sformatf("%0d framing drops, %0d near a full buffer, expected at least %0d and %0d", drops,
                      drops_near_full, DROP_MIN, DROP_NEAR_FULL_MIN));
    end
    fill(1, WORDS, "fill after the drop run");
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
    #200000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
