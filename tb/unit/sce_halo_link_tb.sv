// Two halo links back to back under resets of either side and random traffic.
`timescale 1ns / 1ps

module sce_halo_link_tb;

  localparam int         DEPTH      = 4;
  localparam int         WATCHDOG   = 400000;
  localparam logic [2:0] TYPE_DATA  = 3'd0;
  localparam logic [2:0] TYPE_START = 3'd1;
  localparam logic [2:0] TYPE_END   = 3'd2;
  localparam logic [2:0] TYPE_INIT  = 3'd3;
  localparam logic [2:0] TYPE_ACK   = 3'd4;

  logic clk = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // DUT SIGNALS
  // Index 0 is side A, index 1 is side B. Each side's tx pins drive the
  // other side's rx pins, and credits run back the same way.
  logic         rst        [2];
  logic [143:0] tx_data    [2];
  logic         tx_valid   [2];
  logic         rx_credit  [2];
  logic         push       [2];
  logic [143:0] push_word  [2];
  logic         push_ready [2];
  logic         pop_valid  [2];
  logic [143:0] pop_word   [2];
  logic         pop        [2];
  logic         link_init  [2];
  logic         link_up    [2];

  sce_halo_link u_a (
    .clk        (clk),
    .rst        (rst[0]),
    .scan_en    (scan_en),
    .tx_data    (tx_data[0]),
    .tx_valid   (tx_valid[0]),
    .tx_credit  (rx_credit[1]),
    .rx_data    (tx_data[1]),
    .rx_valid   (tx_valid[1]),
    .rx_credit  (rx_credit[0]),
    .push       (push[0]),
    .push_word  (push_word[0]),
    .push_ready (push_ready[0]),
    .pop_valid  (pop_valid[0]),
    .pop_word   (pop_word[0]),
    .pop        (pop[0]),
    .link_init  (link_init[0]),
    .link_up    (link_up[0])
  );

  sce_halo_link u_b (
    .clk        (clk),
    .rst        (rst[1]),
    .scan_en    (scan_en),
    .tx_data    (tx_data[1]),
    .tx_valid   (tx_valid[1]),
    .tx_credit  (rx_credit[0]),
    .rx_data    (tx_data[0]),
    .rx_valid   (tx_valid[0]),
    .rx_credit  (rx_credit[1]),
    .push       (push[1]),
    .push_word  (push_word[1]),
    .push_ready (push_ready[1]),
    .pop_valid  (pop_valid[1]),
    .pop_word   (pop_word[1]),
    .pop        (pop[1]),
    .link_init  (link_init[1]),
    .link_up    (link_up[1])
  );

  // INTERNAL STATE
  logic [2:0]   credits      [2];
  logic [2:0]   pending      [2];
  logic [2:0]   rx_held      [2];     // words in the receive FIFO and head register
  logic         fifo_full    [2];
  logic         up           [2];
  logic         init_pending [2];
  logic         pins_open    [2];
  logic         tx_valid_q   [2];
  logic [143:0] tx_data_q    [2];
  logic         rx_valid_q   [2];
  logic [143:0] rx_data_q    [2];
  logic         tx_credit_q  [2];
  logic         rx_credit_q  [2];
  logic         rx_init      [2];
  logic         rx_ack       [2];
  logic         rx_keep      [2];
  logic         rx_skip      [2];

  assign credits[0]      = u_a.credits_q;
  assign credits[1]      = u_b.credits_q;
  assign pending[0]      = u_a.pending_q;
  assign pending[1]      = u_b.pending_q;
  assign rx_held[0]      = 3'(u_a.u_rx_fifo.count) + 3'(u_a.head_valid_q);
  assign rx_held[1]      = 3'(u_b.u_rx_fifo.count) + 3'(u_b.head_valid_q);
  assign fifo_full[0]    = u_a.fifo_full;
  assign fifo_full[1]    = u_b.fifo_full;
  assign up[0]           = u_a.up_q;
  assign up[1]           = u_b.up_q;
  assign init_pending[0] = u_a.init_pending_q;
  assign init_pending[1] = u_b.init_pending_q;
  assign pins_open[0]    = u_a.pins_open_q;
  assign pins_open[1]    = u_b.pins_open_q;
  assign tx_valid_q[0]   = u_a.tx_valid_q;
  assign tx_valid_q[1]   = u_b.tx_valid_q;
  assign tx_data_q[0]    = u_a.tx_data_q;
  assign tx_data_q[1]    = u_b.tx_data_q;
  assign rx_valid_q[0]   = u_a.rx_valid_q;
  assign rx_valid_q[1]   = u_b.rx_valid_q;
  assign rx_data_q[0]    = u_a.rx_data_q;
  assign rx_data_q[1]    = u_b.rx_data_q;
  assign tx_credit_q[0]  = u_a.tx_credit_q;
  assign tx_credit_q[1]  = u_b.tx_credit_q;
  assign rx_credit_q[0]  = u_a.rx_credit_q;
  assign rx_credit_q[1]  = u_b.rx_credit_q;
  assign rx_init[0]      = u_a.rx_init;
  assign rx_init[1]      = u_b.rx_init;
  assign rx_ack[0]       = u_a.rx_ack;
  assign rx_ack[1]       = u_b.rx_ack;
  assign rx_keep[0]      = u_a.rx_keep;
  assign rx_keep[1]      = u_b.rx_keep;
  assign rx_skip[0]      = u_a.rx_skip;
  assign rx_skip[1]      = u_b.rx_skip;

  int errors = 0;
  int cycle  = 0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $error("%s", message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // FACE WORDS
  // A face word carries its face serial, its index and the face length, and
  // the rest of the word is a pattern of those, so the consumer can rebuild
  // every word it should see.
  function automatic logic [143:0] face_word(int sender, int unsigned serial, int unsigned index,
                                             int unsigned length);
    logic [2:0]   kind;
    logic [31:0]  pattern;
    logic [143:0] word;

    if (index == 0) begin
      kind = TYPE_START;
    end else if (index > length) begin
      kind = TYPE_END;
    end else begin
      kind = TYPE_DATA;
    end
    pattern = (serial * 32'h9e37_79b1) ^ (index * 32'h85eb_ca6b) ^ (sender * 32'hc2b2_ae35);
    word = '0;
    word[15:0]    = serial[15:0];
    word[31:16]   = index[15:0];
    word[47:32]   = length[15:0];
    word[48]      = sender[0];
    word[136:49]  = {pattern[23:0], pattern, pattern};
    word[139:137] = kind;
    return word;
  endfunction

  // SENDERS
  int unsigned serial     [2];
  int unsigned index      [2];
  int unsigned length     [2];
  int          faces_left [2];   // faces still to start, -1 for no limit
  int          push_rate  [2];

  task automatic next_face(int side);
    serial[side] = serial[side] + 1;
    index[side]  = 0;
    length[side] = $urandom_range(0, 5);
  endtask

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst[s]) begin
        // own reset flushes the send queue, so the cut face is given up
        if (index[s] != 0) begin
          next_face(s);
        end
      end else if (push[s] && push_ready[s]) begin
        if (index[s] == 0 && faces_left[s] > 0) begin
          faces_left[s] = faces_left[s] - 1;
        end
        if (index[s] > length[s]) begin
          next_face(s);
        end else begin
          index[s] = index[s] + 1;
        end
      end

      // a word is always offered in the first cycle after reset
      push[s]      <= (index[s] != 0 || faces_left[s] != 0)
                      && (rst[s] || $urandom_range(0, 99) < push_rate[s]);
      push_word[s] <= face_word(s, serial[s], index[s], length[s]);
    end
  end

  // CONSUMERS
  int          pop_rate       [2];
  bit          face_open      [2];
  int unsigned open_serial    [2];
  int unsigned open_index     [2];
  bit          have_completed [2];
  int unsigned last_serial    [2];
  int unsigned final_start    [2];   // first serial of the closing phase from the other side
  int          final_done     [2];
  int          faces_done     [2];

  task automatic take_word(int side, logic [143:0] word);
    int          sender;
    logic [2:0]  kind;
    int unsigned word_serial;
    int unsigned word_index;
    int unsigned word_length;

    sender      = 1 - side;
    kind        = word[139:137];
    word_serial = 32'(word[15:0]);
    word_index  = 32'(word[31:16]);
    word_length = 32'(word[47:32]);

    if (word !== face_word(sender, word_serial, word_index, word_length)) begin
      fail($sformatf("side %0d popped a corrupt word %h", side, word));
      return;
    end

    case (kind)
      TYPE_START: begin
        if (face_open[side]) begin
          fail($sformatf("side %0d: face start %0d inside open face %0d", side, word_serial,
                         open_serial[side]));
        end
        face_open[side]   = 1'b1;
        open_serial[side] = word_serial;
        open_index[side]  = 1;
      end
      TYPE_DATA, TYPE_END: begin
        if (!face_open[side]) begin
          fail($sformatf("side %0d: word %0d of face %0d outside a face", side, word_index,
                         word_serial));
        end else if (word_serial != open_serial[side] || word_index != open_index[side]) begin
          fail($sformatf("side %0d: word %0d of face %0d, expected word %0d of face %0d", side,
                         word_index, word_serial, open_index[side], open_serial[side]));
        end else if (kind == TYPE_END) begin
          face_open[side] = 1'b0;
          if (have_completed[side] && word_serial <= last_serial[side]) begin
            fail($sformatf("side %0d: face %0d completed after face %0d", side, word_serial,
                           last_serial[side]));
          end
          have_completed[side] = 1'b1;
          last_serial[side]    = word_serial;
          faces_done[side]     = faces_done[side] + 1;
          if (word_serial >= final_start[side]) begin
            final_done[side] = final_done[side] + 1;
          end
        end else begin
          open_index[side] = open_index[side] + 1;
        end
      end
      default: begin
        fail($sformatf("side %0d popped a link word of type %0d", side, kind));
      end
    endcase
  endtask

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst[s]) begin
        face_open[s] = 1'b0;
      end else begin
        if (pop[s] && pop_valid[s]) begin
          take_word(s, pop_word[s]);
        end
        if (link_init[s]) begin
          face_open[s] = 1'b0;
        end
      end
      pop[s] <= ($urandom_range(0, 99) < pop_rate[s]);
    end
  end

  // LINK CHECKS
  int          epoch      [2];     // resets of each side that have begun
  int          init_tag   [2];     // epoch of the init in the rx register of each side
  int          acked_tag  [2];     // epoch of the init that each side answers
  int          ack_tag    [2];     // epoch of the acknowledge in the rx register of each side
  bit          ack_due    [2];
  bit          rst_held   [2];
  int          stale_acks_lost;
  int          flushes;
  int          skips;
  int          cut_faces;
  int          full_events;
  int          settled_cycles;

  function automatic bit link_word(logic valid, logic [143:0] word);
    return valid && (word[139:137] == TYPE_INIT || word[139:137] == TYPE_ACK);
  endfunction

  function automatic bit face_word_valid(logic valid, logic [143:0] word);
    return valid && (word[139:137] <= TYPE_END);
  endfunction

  function automatic bit settled();
    for (int s = 0; s < 2; s++) begin
      if (rst[s] || !up[s] || init_pending[s] || !pins_open[s]) begin
        return 1'b0;
      end
      if (link_word(tx_valid_q[s], tx_data_q[s]) || link_word(rx_valid_q[s], rx_data_q[s])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    int sum;
    int receiver;

    for (int s = 0; s < 2; s++) begin
      receiver = 1 - s;

      // ports closed in reset
      if (rst[s] && (tx_valid[s] || rx_credit[s])) begin
        fail($sformatf("side %0d drives tx_valid or rx_credit in reset", s));
      end
      if (rst[s] && rst_held[s]
          && (rx_held[s] != 0 || pending[s] != 0 || credits[s] != 0 || up[s])) begin
        fail($sformatf("side %0d holds link state in reset", s));
      end
      if (!rst[s] && rst_held[s] && !push_ready[s]) begin
        fail($sformatf("side %0d refuses a word in the first cycle after reset", s));
      end

      // counters in range
      if (credits[s] > 3'(DEPTH) || pending[s] > 3'(DEPTH)
          || int'(rx_held[s]) + int'(pending[s]) > DEPTH) begin
        fail($sformatf("side %0d credits %0d pending %0d stored %0d out of range", s, credits[s],
                       pending[s], rx_held[s]));
      end
      if (rx_keep[s] && fifo_full[s]) begin
        fail($sformatf("side %0d received a word with its FIFO full", s));
      end

      // the acknowledge leaves in the cycle after the init is decoded, alone
      if (ack_due[s] && !rst[s]) begin
        if (!(tx_valid[s] && tx_data[s][139:137] == TYPE_ACK) || rx_credit[s]) begin
          fail($sformatf("side %0d did not answer an init at once", s));
        end
      end
      ack_due[s]  <= rx_init[s];
      rst_held[s] <= rst[s];
      if (rst[s] && !rst_held[s]) begin
        epoch[s] <= epoch[s] + 1;
      end

      // an acknowledge that answers an init from before a reset must be lost in it
      if (tx_valid[s] && tx_data[s][139:137] == TYPE_INIT) begin
        init_tag[receiver] <= epoch[s];
      end
      if (rx_init[s]) begin
        acked_tag[s] <= init_tag[s];
      end
      if (tx_valid[s] && tx_data[s][139:137] == TYPE_ACK) begin
        ack_tag[receiver] <= acked_tag[s];
      end
      if (rx_ack[s] && ack_tag[s] != epoch[s]) begin
        fail($sformatf("side %0d took an acknowledge of its reset %0d in reset %0d", s, ack_tag[s],
                       epoch[s]));
      end
      if (rx_valid_q[s] && rx_data_q[s][139:137] == TYPE_ACK && ack_tag[s] != epoch[s]) begin
        stale_acks_lost++;
      end

      // coverage of the link reset cases
      if (rx_init[s] && rx_held[s] != 0) begin
        flushes++;
      end
      if (rx_init[s] && face_open[s]) begin
        cut_faces++;
      end
      if (rx_skip[s]) begin
        skips++;
      end
      if (fifo_full[s]) begin
        full_events++;
      end
    end

    // every credit of a receive FIFO is in exactly one place
    if (settled()) begin
      settled_cycles++;
      for (int s = 0; s < 2; s++) begin
        receiver = 1 - s;
        sum = int'(credits[s])
              + int'(face_word_valid(tx_valid_q[s], tx_data_q[s]))
              + int'(face_word_valid(rx_valid_q[receiver], rx_data_q[receiver]))
              + int'(rx_held[receiver]) + int'(pending[receiver])
              + int'(rx_credit_q[receiver]) + int'(tx_credit_q[s]);
        if (sum != DEPTH) begin
          fail($sformatf("credits from side %0d to side %0d add up to %0d", s, receiver, sum));
        end
      end
    end
  end

  // SCENARIO STEPS
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic hold_reset(int side, int cycles);
    rst[side] <= 1'b1;
    wait_cycles(cycles);
    rst[side] <= 1'b0;
  endtask

  // Both sides enter reset at one edge; first leaves after length cycles and
  // the other offset cycles later.
  task automatic reset_both(int first, int length, int offset);
    rst[0] <= 1'b1;
    rst[1] <= 1'b1;
    wait_cycles(length);
    rst[first] <= 1'b0;
    wait_cycles(offset);
    rst[1 - first] <= 1'b0;
  endtask

  // After the last reset both sides send a few whole faces, and each must
  // arrive complete and in order within a bounded time.
  task automatic closing_phase(string name, int faces);
    int waited;

    waited = 0;
    while (!(link_up[0] && link_up[1]) && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    if (!(link_up[0] && link_up[1])) begin
      fail($sformatf("%s: links not up 200 cycles after reset", name));
    end
    for (int s = 0; s < 2; s++) begin
      final_start[1 - s] = (index[s] == 0) ? serial[s] : serial[s] + 1;
      final_done[1 - s]  = 0;
      faces_left[s]      = faces;
      push_rate[s]       = 70;
      pop_rate[s]        = 60;
    end
    waited = 0;
    while (!(final_done[0] >= faces && final_done[1] >= faces) && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    if (final_done[0] < faces || final_done[1] < faces) begin
      fail($sformatf("%s: deadlock, faces completed %0d and %0d of %0d", name, final_done[0],
                     final_done[1], faces));
    end
    for (int s = 0; s < 2; s++) begin
      faces_left[s] = -1;
    end
  endtask

  task automatic traffic(int rate_a, int rate_b);
    push_rate[0] = 80;
    push_rate[1] = 80;
    pop_rate[0]  = rate_a;
    pop_rate[1]  = rate_b;
  endtask

  // SCENARIOS
  int offsets [5] = '{0, 1, 16, 24, 40};
  string test;
  int unsigned seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end

    for (int s = 0; s < 2; s++) begin
      rst[s]        = 1'b1;
      push[s]       = 1'b0;
      push_word[s]  = '0;
      pop[s]        = 1'b0;
      serial[s]     = 0;
      index[s]      = 0;
      length[s]     = 2;
      faces_left[s] = -1;
      push_rate[s]  = 0;
      pop_rate[s]   = 0;
      final_start[s] = 0;
      epoch[s]      = 0;
      rst_held[s]   = 1'b0;
    end

    wait_cycles(4);
    rst[0] <= 1'b0;
    rst[1] <= 1'b0;
    traffic(70, 70);
    closing_phase("power-up", 4);

    // release offsets, each side first
    if (test == "all" || test == "offsets") begin
      foreach (offsets[i]) begin
        for (int first = 0; first < 2; first++) begin
          traffic(60, 60);
          wait_cycles($urandom_range(5, 30));
          reset_both(first, 4, offsets[i]);
          closing_phase($sformatf("offset %0d, side %0d first", offsets[i], first), 3);
        end
      end
    end

    // one side alone in mid-face, with either consumer stalled or the
    // neighbor idle and holding all its credits
    if (test == "all" || test == "alone") begin
      for (int side = 0; side < 2; side++) begin
        for (int trial = 0; trial < 16; trial++) begin
          traffic(trial % 4 == 0 ? 0 : 70, trial % 4 == 1 ? 0 : 70);
          if (trial % 4 == 3) begin
            push_rate[1 - side] = 0;
          end
          wait_cycles($urandom_range(3, 40));
          hold_reset(side, $urandom_range(3, 8));
          wait_cycles($urandom_range(0, 10));
          closing_phase($sformatf("side %0d alone, trial %0d", side, trial), 2);
        end
      end
    end

    // a short reset right after release, while the old init is answered
    if (test == "all" || test == "short") begin
      for (int side = 0; side < 2; side++) begin
        for (int gap = 0; gap < 9; gap++) begin
          traffic(70, 70);
          wait_cycles($urandom_range(5, 20));
          hold_reset(side, 4);
          wait_cycles(gap);
          hold_reset(side, 3);
          closing_phase($sformatf("side %0d short reset %0d cycles after release", side, gap), 2);
        end
      end
    end

    // random resets of either or both sides under random traffic
    if (test == "all" || test == "random") begin
      for (int trial = 0; trial < 300; trial++) begin
        traffic($urandom_range(0, 3) == 0 ? 0 : $urandom_range(10, 100),
                $urandom_range(0, 3) == 0 ? 0 : $urandom_range(10, 100));
        wait_cycles($urandom_range(0, 60));
        case ($urandom_range(0, 2))
          0: hold_reset(0, $urandom_range(3, 12));
          1: hold_reset(1, $urandom_range(3, 12));
          default: reset_both($urandom_range(0, 1), $urandom_range(3, 12), $urandom_range(0, 45));
        endcase
        if (trial % 10 == 9) begin
          closing_phase($sformatf("random trial %0d", trial), 2);
        end
      end
      closing_phase("random end", 4);
    end

    $display("faces completed %0d and %0d, settled cycles %0d", faces_done[0], faces_done[1],
             settled_cycles);
    $display("inits that emptied a FIFO %0d, inits that cut a face %0d, tail words dropped %0d",
             flushes, cut_faces, skips);
    $display("cycles with a full FIFO %0d, stale acknowledges lost in reset %0d", full_events,
             stale_acks_lost);
    if (test == "all") begin
      if (flushes == 0 || cut_faces == 0 || skips == 0 || full_events == 0 || stale_acks_lost == 0) begin
        fail("a link reset case was never reached");
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    wait_cycles(WATCHDOG);
    fail("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
