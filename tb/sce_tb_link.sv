// Neighbor copy on one halo link, sending the case's faces and checking the faces that the block sends.
module sce_tb_link #(
  parameter string SIDE = "w"
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         present,
  input  logic         block_rst_n,
  input  string        case_folder,
  input  logic         load,
  output logic [143:0] send_data,
  output logic         send_valid,
  input  logic         send_credit,
  input  logic [143:0] receive_data,
  input  logic         receive_valid,
  output logic         receive_credit,
  input  logic         start_open,
  input  logic         hold_starts,
  output logic [15:0]  start_number,
  input  int unsigned  resends,
  input  int unsigned  resend_index,
  input  int unsigned  drain_pause_pct,
  input  int unsigned  send_gap_pct,
  input  int unsigned  start_delay,
  input  int unsigned  reserved_pct,
  input  int unsigned  seed,
  output logic         all_sent,
  output logic         all_received,
  output int           credits_held,
  output logic [16:0]  acknowledged,      // bits 16:0 of our last link acknowledge
  output int           acks_sent,
  output logic         quiet,
  output logic [7:5]   reserved_sent,
  output int           errors
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 8192;
  localparam logic [2:0] DATA = 3'd0;
  localparam logic [2:0] FACE_START = 3'd1;
  localparam logic [2:0] FACE_END = 3'd2;
  localparam logic [2:0] LINK_INIT = 3'd3;
  localparam logic [2:0] LINK_ACK = 3'd4;
  localparam int DEPTH = 4;

  // CASE FILES
  logic [143:0] send_words [WORDS];
  logic [143:0] expect_words [WORDS];
  logic [31:0]  meta [16];
  int send_count = 0;
  int expect_count = 0;

  always @(posedge load) begin
    for (int i = 0; i < 16; i++) begin
      meta[i] = '1;
    end
    $readmemh({case_folder, "/meta.hex"}, meta);
    $readmemh({case_folder, "/", SIDE, "_rx.hex"}, send_words);
    $readmemh({case_folder, "/", SIDE, "_tx.hex"}, expect_words);
    send_count = SIDE == "w" ? int'(meta[2]) : int'(meta[3]);
    expect_count = SIDE == "w" ? int'(meta[4]) : int'(meta[5]);
    if (send_count > WORDS || expect_count > WORDS) begin
      complain($sformatf("case has %0d and %0d face words, over %0d", send_count, expect_count, WORDS));
      send_count = 0;
      expect_count = 0;
    end
  end

  // An empty face each way for a block that the bench adds after the case's blocks.
  task automatic add_empty_face(input logic [15:0] number);
    if (send_count + 2 > WORDS || expect_count + 2 > WORDS) begin
      complain("no room for another face");
      return;
    end
    send_words[send_count] = {4'b0, FACE_START, 121'b0, number};
    send_words[send_count + 1] = {4'b0, FACE_END, 121'b0, number};
    expect_words[expect_count] = {4'b0, FACE_START, 121'b0, number};
    expect_words[expect_count + 1] = {4'b0, FACE_END, 121'b0, number};
    send_count += 2;
    expect_count += 2;
  endtask

  function automatic logic [2:0] kind(input logic [143:0] word);
    return word[139:137];
  endfunction

  // Position of the face start of the block with this index among the blocks that send this side a face.
  function automatic int face_of_index(input int unsigned index);
    int found = 0;
    for (int i = 0; i < expect_count; i++) begin
      if (kind(expect_words[i]) == FACE_START) begin
        if (found == int'(index)) begin
          return i;
        end
        found++;
      end
    end
    return expect_count;
  endfunction

  // RANDOM
  logic [31:0] random_state = 32'h1;

  initial begin
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B) ^ (SIDE == "w" ? 32'h1234_5678 : 32'h8765_4321);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  end

  function automatic int unsigned percent();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % 100;
  endfunction

  // LINK STATE
  logic [143:0] fifo [$];
  int   fifo_position [$];           // place of each FIFO word in the expected faces
  logic link_up = 1'b0;              // init or acknowledge received since our reset
  logic init_owed = 1'b0;
  logic ack_owed = 1'b0;
  int   ack_wait = 0;
  int   grants_owed = 0;
  int   our_credits = 0;             // credits for words we send
  int   block_credits = 0;           // credits the block holds for words it sends us
  int   inits_sent = 0;
  int   acks_received = 0;
  int   send_index = 0;
  int   wire_index = 0;              // place in the expected faces of the block's next credited word
  int   start_wait = 0;
  int   pause = 0;
  logic face_open = 1'b0;            // a face start of ours went out without its face end
  logic tail_active = 1'b0;          // finishing a cut face before the resent faces
  int   tail_end = 0;
  int   tail_words = 0;
  logic tail_settle = 1'b0;          // the cut face is sent, and every credit it spent must come back
  int   credit_wait = 0;
  int   resume_index = 0;
  int   reserved_count = 0;
  int unsigned rewinds = 0;          // resends of the block that the face lists have followed
  int   block_low_edges = 0;
  int   block_high_edges = 0;
  logic init_expected = 1'b0;        // the block's next word must be its link init
  logic block_reset_seen = 1'b0;     // the block's registers start from any value until its reset acts
  logic start_sent = 1'b0;           // a face start of ours went out since our reset
  logic [15:0] start_sent_number = '0;
  logic block_start_sent = 1'b0;     // a face start of the block's went out since its reset
  logic [15:0] block_start_number = '0;

  initial begin
    send_data = '0;
    send_valid = 1'b0;
    receive_credit = 1'b0;
    start_number = '0;
    all_sent = 1'b0;
    all_received = 1'b0;
    credits_held = 0;
    acknowledged = '0;
    acks_sent = 0;
    quiet = 1'b0;
    reserved_sent = '0;
    errors = 0;
  end

  task automatic complain(input string text);
    $display("ERROR at %0.3f ns: %s link: %s", $realtime, SIDE == "w" ? "west" : "east", text);
    errors = errors + 1;
  endtask

  task automatic check_plain(input logic [143:0] word);
    if ((word & ~(144'h7 << 137)) != 0) begin
      complain($sformatf("link init word has other bits set: %036h", word));
    end
  endtask

  // The acknowledge names the last face start that the block sent on this link since its own reset.
  task automatic check_ack(input logic [143:0] word);
    if ((word & ~(144'h7 << 137) & ~144'h1_FFFF) != 0) begin
      complain($sformatf("link acknowledge word has bits set outside its type and 16:0: %036h", word));
    end
    if (word[16:0] !== {block_start_sent, block_start_sent ? block_start_number : 16'h0}) begin
      complain($sformatf("link acknowledge carries %b %04h in bits 16:0, expected %b %04h from the face starts that the block sent",
                         word[16], word[15:0], block_start_sent, block_start_sent ? block_start_number : 16'h0));
    end
  endtask

  // The block's own reset: its next word must be a link init, and the faces restart from the resent block.
  always @(posedge clk) begin
    if (receive_valid && block_reset_seen) begin
      if (init_expected && kind(receive_data) != LINK_INIT) begin
        complain($sformatf("first word after the block's reset is not a link init: %036h", receive_data));
      end
      init_expected = 1'b0;
    end
    if (!block_rst_n) begin
      block_low_edges = block_low_edges + 1;
      block_high_edges = 0;
      if (block_low_edges >= 3) begin
        init_expected = 1'b1;
        block_reset_seen = 1'b1;
      end
    end else begin
      block_low_edges = 0;
      block_high_edges = block_high_edges + 1;
      if (init_expected && block_high_edges == 10) begin
        complain("no link init within 10 cycles of the block's reset release");
      end
    end

    // FACE STARTS OF THE BLOCK
    if (!block_rst_n && block_low_edges >= 3) begin
      block_start_sent = 1'b0;
      block_start_number = '0;
    end else if (receive_valid && present && kind(receive_data) == FACE_START) begin
      block_start_sent = 1'b1;
      block_start_number = receive_data[15:0];
    end
  end

  // After the block's reset its faces restart from the resent block. Ours go on from where they were, as a
  // neighbor copy sends no face twice, and our acknowledge makes the block close the faces that we sent before
  // as lost. A face that we were sending is first finished, as a neighbor copy would send the rest of its queue,
  // and the block drops those words.
  task automatic take_init();
    if (resends != rewinds) begin
      rewinds = resends;
      wire_index = face_of_index(resend_index);
      if (face_open) begin
        tail_end = send_index;
        while (tail_end < send_count && kind(send_words[tail_end]) != FACE_END) begin
          tail_end++;
        end
        tail_active = 1'b1;
        tail_words = tail_end - send_index + 1;
        resume_index = tail_end + 1;
        $display("INFO %s link sends the last %0d words of a face cut by the block's reset",
                 SIDE == "w" ? "west" : "east", tail_end - send_index + 1);
      end
    end
    fifo.delete();
    fifo_position.delete();
    our_credits = 0;
    block_credits = 0;
    grants_owed = 0;
    ack_owed = 1'b1;
    ack_wait = 1;
    link_up = 1'b1;
    start_wait = 0;
  endtask

  task automatic take_word(input logic [143:0] word, input int position);
    case (kind(word))
      LINK_INIT: begin
        check_plain(word);
        take_init();
      end
      LINK_ACK: begin
        check_ack(word);
        acks_received++;
        if (acks_received > inits_sent) begin
          complain("link acknowledge without a link init of ours");
        end
        if (!link_up) begin
          grants_owed = DEPTH;
        end
        link_up = 1'b1;
      end
      DATA, FACE_START, FACE_END: begin
        // Before our link is up the block may still spend credits from before our reset. We drop those
        // words, but they are still the block's next face words.
        if (!link_up) begin
          if (block_reset_seen) begin
            check_face_word(word, position);
          end
          return;
        end
        if (block_credits <= 0) begin
          complain($sformatf("credited word without a credit: %036h", word));
        end else begin
          block_credits--;
        end
        if (fifo.size() >= DEPTH) begin
          complain("receive FIFO overflow");
        end else begin
          fifo.push_back(word);
          fifo_position.push_back(position);
        end
      end
      default: begin
        complain($sformatf("word of reserved type %0d: %036h", kind(word), word));
      end
    endcase
  endtask

  // A receiver drops words up to the next face start after a reset or a link init, but the block sends them as
  // part of its faces all the same, so every credited word is checked in its place.
  task automatic check_face_word(input logic [143:0] word, input int position);
    if (position >= expect_count) begin
      complain($sformatf("face word beyond the %0d expected: %036h", expect_count, word));
    end else if (word !== expect_words[position]) begin
      complain($sformatf("face word %0d is %036h, expected %036h", position, word, expect_words[position]));
    end
  endtask

  always @(posedge clk) begin
    int position;
    send_valid <= 1'b0;
    send_data <= '0;
    receive_credit <= 1'b0;

    // Every credited word that the block sends has its place in the expected faces, also when we are in
    // reset and lose it, so the words after a lost stretch are still checked in place.
    position = wire_index;
    if (block_reset_seen && receive_valid && present && kind(receive_data) <= FACE_END) begin
      wire_index++;
    end

    // Our own reset keeps the place in both face lists, so a reset between faces loses nothing of ours.
    if (!rst_n) begin
      fifo.delete();
      fifo_position.delete();
      link_up = 1'b0;
      init_owed = 1'b1;
      start_sent = 1'b0;
      start_sent_number = '0;
      ack_owed = 1'b0;
      ack_wait = 0;
      grants_owed = 0;
      our_credits = 0;
      block_credits = 0;
      start_wait = 0;
      tail_active = 1'b0;
      tail_settle = 1'b0;
      credit_wait = 0;
    end else if (!present) begin
      if (receive_valid && kind(receive_data) != LINK_INIT) begin
        complain($sformatf("word other than link init toward an absent neighbor: %036h", receive_data));
      end
      if (send_credit) begin
        complain("credit returned toward an absent neighbor");
      end
    end else begin
      // A credit counts only once the link is up, so one that comes with the init or acknowledge that brings
      // the link up is not counted, and an init clears one that comes with it.
      if (send_credit && link_up) begin
        our_credits++;
        if (our_credits > DEPTH) begin
          complain("block returned more credits than words sent plus 4");
        end
      end

      // DRAIN
      // The receive side pauses for up to 40 cycles at a time, so the block runs out of credits.
      if (pause > 0) begin
        pause--;
      end else if (drain_pause_pct != 0 && percent() < drain_pause_pct) begin
        pause = 1 + int'(percent() % 40);
      end else if (fifo.size() != 0) begin
        check_face_word(fifo.pop_front(), fifo_position.pop_front());
        grants_owed++;
      end

      // RECEIVE
      if (receive_valid && kind(receive_data) == LINK_ACK && send_credit) begin
        complain("credit returned in the cycle of the link acknowledge");
      end
      if (receive_valid) begin
        take_word(receive_data, position);
      end

      // CREDIT RETURN
      if (grants_owed > 0 && !ack_owed) begin
        receive_credit <= 1'b1;
        grants_owed--;
        block_credits++;
      end

      // CUT FACE CREDITS
      // The block drops the rest of a face cut by its reset and returns one credit for each word. Once that
      // rest is sent, the next face waits until all 4 credits are back, so a missing credit shows at once.
      // 200 cycles is far beyond any credit return.
      if ((tail_active && our_credits == 0) || (tail_settle && our_credits < DEPTH)) begin
        credit_wait++;
        if (credit_wait == 200) begin
          complain($sformatf("%0d of 4 credits back 200 cycles after the block's link came up again, with %0d words of a face cut by its reset sent, each of which it must drop and credit",
                             our_credits, tail_words));
          tail_settle = 1'b0;
        end
      end else begin
        credit_wait = 0;
        tail_settle = 1'b0;
      end

      // SEND
      if (init_owed) begin
        send_valid <= 1'b1;
        send_data <= 144'(LINK_INIT) << 137;
        init_owed = 1'b0;
        inits_sent++;
      end else if (ack_owed && ack_wait > 0) begin
        ack_wait--;
      end else if (ack_owed) begin
        send_valid <= 1'b1;
        send_data <= {4'b0, LINK_ACK, 120'b0, start_sent, start_sent_number};
        acknowledged <= {start_sent, start_sent_number};
        acks_sent <= acks_sent + 1;
        ack_owed = 1'b0;
        grants_owed = DEPTH;
      end else if (reserved_pct != 0 && link_up && percent() < reserved_pct) begin
        // Reserved types 5, 6 and 7 in turn, with the next face word's payload. They spend no credit, and the
        // block must drop them without a credit or an acknowledge.
        logic [2:0] reserved_type;
        reserved_type = 3'(5 + reserved_count % 3);
        send_valid <= 1'b1;
        send_data <= {4'b0, reserved_type, send_index < send_count ? send_words[send_index][136:0] : 137'(random_state)};
        reserved_sent[reserved_type] <= 1'b1;
        reserved_count++;
      end else if (send_index < send_count && our_credits > 0 && !tail_settle) begin
        logic go;
        go = percent() >= send_gap_pct;
        if (kind(send_words[send_index]) == FACE_START) begin
          if (!start_open || hold_starts) begin
            go = 1'b0;
            start_wait = 0;
          end else if (start_wait < int'(start_delay)) begin
            go = 1'b0;
            start_wait++;
          end
        end
        if (go) begin
          send_valid <= 1'b1;
          send_data <= send_words[send_index];
          if (kind(send_words[send_index]) == FACE_START) begin
            face_open = 1'b1;
            start_sent = 1'b1;
            start_sent_number = send_words[send_index][15:0];
          end else if (kind(send_words[send_index]) == FACE_END) begin
            face_open = 1'b0;
          end
          send_index++;
          our_credits--;
          start_wait = 0;
          if (tail_active && send_index > tail_end) begin
            tail_active = 1'b0;
            tail_settle = 1'b1;
            send_index = resume_index;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    start_number <= send_index < send_count ? send_words[send_index][15:0] : 16'h0;
    all_sent <= !present || send_index >= send_count;
    all_received <= !present || (wire_index >= expect_count && fifo.size() == 0);
    credits_held <= our_credits;
    quiet <= present && rst_n && link_up && !face_open && !tail_active && !tail_settle && our_credits == DEPTH && !init_owed &&
             !ack_owed;
  end

endmodule
