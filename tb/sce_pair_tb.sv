// Two sce copies joined by their halo links, reset alone and together in mid-face and with one copy ahead.
module sce_pair_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] CTRL = 12'h008;
  localparam logic [2:0] DATA = 3'd0;
  localparam logic [2:0] FACE_START = 3'd1;
  localparam logic [2:0] FACE_END = 3'd2;
  localparam logic [2:0] LINK_INIT = 3'd3;
  localparam logic [2:0] LINK_ACK = 3'd4;
  localparam int A = 0;
  localparam int B = 1;
  localparam int BATCH = 5;
  localparam int TAIL = 2;
  localparam longint SCENARIO_CYCLES = 400000;
  localparam longint ROW_CYCLES = 60000;

  real period_ns = 0.941;
  int unsigned seed = 1;
  string test = "resets";
  logic row = 1'b0;                  // +test=row: both copies see both neighbors, the outer ones in the bench
  logic clk = 1'b0;
  logic fclk = 1'b0;
  logic rst_n [2] = '{1'b0, 1'b0};
  logic frst_n = 1'b0;
  longint cycle = 0;

  // PORTS OF BOTH COPIES
  logic [255:0] in_data [2] = '{default: '0};
  logic         in_valid [2] = '{default: 1'b0};
  logic         in_last [2] = '{default: 1'b0};
  logic         in_ready [2];
  logic [127:0] out_data [2];
  logic         out_valid [2];
  logic         out_last [2];
  logic         out_ready [2] = '{default: 1'b0};
  logic [143:0] w_tx_data [2];
  logic         w_tx_valid [2];
  logic         w_tx_credit [2];
  logic [143:0] w_rx_data [2];
  logic         w_rx_valid [2];
  logic         w_rx_credit [2];
  logic [143:0] e_tx_data [2];
  logic         e_tx_valid [2];
  logic         e_tx_credit [2];
  logic [143:0] e_rx_data [2];
  logic         e_rx_valid [2];
  logic         e_rx_credit [2];
  logic         hsel [2];
  logic [11:0]  haddr [2];
  logic [1:0]   htrans [2];
  logic         hwrite [2];
  logic [2:0]   hsize [2];
  logic [31:0]  hwdata [2];
  logic         hready [2];
  logic [31:0]  hrdata [2];
  logic         hreadyout [2];
  logic         hresp [2];
  logic         irq [2];
  logic [7:0]   scan_out [2];
  int           ahb_errors [2];

  // LINKS
  // A's east side faces B's west side. The outer sides see absent neighbors, or in the row test the bench's own.
  logic [143:0] outer_data [2] = '{default: '0};
  logic         outer_valid [2] = '{default: 1'b0};
  logic         outer_credit [2] = '{default: 1'b0};

  assign w_rx_data[B] = e_tx_data[A];
  assign w_rx_valid[B] = e_tx_valid[A];
  assign e_tx_credit[A] = w_rx_credit[B];
  assign e_rx_data[A] = w_tx_data[B];
  assign e_rx_valid[A] = w_tx_valid[B];
  assign w_tx_credit[B] = e_rx_credit[A];
  assign w_rx_data[A] = outer_data[A];
  assign w_rx_valid[A] = outer_valid[A];
  assign w_tx_credit[A] = outer_credit[A];
  assign e_rx_data[B] = outer_data[B];
  assign e_rx_valid[B] = outer_valid[B];
  assign e_tx_credit[B] = outer_credit[B];

  for (genvar c = 0; c < 2; c++) begin : copy
    sce core (
      .clk              (clk),
      .rst_n            (rst_n[c]),
      .fclk             (fclk),
      .frst_n           (frst_n),
      .in_data          (in_data[c]),
      .in_valid         (in_valid[c]),
      .in_last          (in_last[c]),
      .in_ready         (in_ready[c]),
      .out_data         (out_data[c]),
      .out_valid        (out_valid[c]),
      .out_last         (out_last[c]),
      .out_ready        (out_ready[c]),
      .halo_w_tx_data   (w_tx_data[c]),
      .halo_w_tx_valid  (w_tx_valid[c]),
      .halo_w_tx_credit (w_tx_credit[c]),
      .halo_w_rx_data   (w_rx_data[c]),
      .halo_w_rx_valid  (w_rx_valid[c]),
      .halo_w_rx_credit (w_rx_credit[c]),
      .halo_e_tx_data   (e_tx_data[c]),
      .halo_e_tx_valid  (e_tx_valid[c]),
      .halo_e_tx_credit (e_tx_credit[c]),
      .halo_e_rx_data   (e_rx_data[c]),
      .halo_e_rx_valid  (e_rx_valid[c]),
      .halo_e_rx_credit (e_rx_credit[c]),
      .ahb_hsel         (hsel[c]),
      .ahb_haddr        (haddr[c]),
      .ahb_htrans       (htrans[c]),
      .ahb_hwrite       (hwrite[c]),
      .ahb_hsize        (hsize[c]),
      .ahb_hwdata       (hwdata[c]),
      .ahb_hready       (hready[c]),
      .ahb_hrdata       (hrdata[c]),
      .ahb_hreadyout    (hreadyout[c]),
      .ahb_hresp        (hresp[c]),
      .ahb_irq          (irq[c]),
      .test_mode        (1'b0),
      .scan_en          (1'b0),
      .scan_in          (8'h00),
      .scan_out         (scan_out[c])
    );

    sce_tb_ahb ahb (
      .fclk      (fclk),
      .frst_n    (frst_n),
      .hsel      (hsel[c]),
      .haddr     (haddr[c]),
      .htrans    (htrans[c]),
      .hwrite    (hwrite[c]),
      .hsize     (hsize[c]),
      .hwdata    (hwdata[c]),
      .hready    (hready[c]),
      .hrdata    (hrdata[c]),
      .hreadyout (hreadyout[c]),
      .hresp     (hresp[c]),
      .errors    (ahb_errors[c])
    );
  end

  // ERRORS
  int errors = 0;

  task automatic complain(input string text);
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    errors = errors + 1;
  endtask

  task automatic finish_failed();
    $display("BENCH FAIL pair test: %0d errors, the first ERROR line gives the cause",
             errors + ahb_errors[A] + ahb_errors[B]);
    $fatal(1, "pair test failed");
  endtask

  // RANDOM
  logic [31:0] random_state = 32'h1;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // STIMULUS
  logic [256:0] stream [2][$];
  logic packet_start [2][$];
  int block_position [2][int];       // stream index of each block header, by block number
  int planned [2][$];                // block numbers in the order each copy must finish them
  int own_voxels [int];              // output voxels of each block number
  int next_number = 16'h0200;
  int passes = 0;                    // 16 / COLUMNS, from the ID register

  function automatic logic [256:0] header(input logic [2:0] kind, input logic [15:0] number, input logic last);
    return {last, 1'b1, kind, 236'b0, number};
  endfunction

  function automatic logic [256:0] voxel(input int x, input int y, input int z, input logic last);
    logic [127:0] channels;
    for (int i = 0; i < 4; i++) begin
      channels[32 * i +: 32] = draw();
    end
    return {last, 114'b0, 4'(z), 5'(y), 5'(x), channels};
  endfunction

  task automatic push_weights(input int c, input logic [7:0] layer);
    stream[c].push_back(header(3'd0, {8'b0, layer}, 1'b0));
    packet_start[c].push_back(1'b1);
    for (int k = 0; k < 432; k++) begin
      stream[c].push_back({k == 431, 128'b0, draw(), draw(), draw(), draw()});
      packet_start[c].push_back(1'b0);
    end
  endtask

  // Every fourth own row holds voxels at x = 0, 1 and 31, so each face carries 32 data words.
  task automatic push_block(input int number, input logic to_a, input logic to_b);
    logic [256:0] words [$];
    int count;
    count = 0;
    words.push_back(header(3'd1, 16'(number), 1'b0));
    for (int z = 1; z <= 8; z++) begin
      for (int y = 1; y <= 16; y++) begin
        if ((y + 2 * z) % 4 == 0) begin
          words.push_back(voxel(0, y, z, 1'b0));
          words.push_back(voxel(1, y, z, 1'b0));
          words.push_back(voxel(31, y, z, 1'b0));
          count += 3;
        end
      end
    end
    words[words.size() - 1][256] = 1'b1;
    own_voxels[number] = count;
    for (int c = 0; c < 2; c++) begin
      if (c == A ? to_a : to_b) begin
        block_position[c][number] = stream[c].size();
        planned[c].push_back(number);
        foreach (words[i]) begin
          stream[c].push_back(words[i]);
          packet_start[c].push_back(i == 0);
        end
      end
    end
  endtask

  // INPUT SOURCES
  int source_index [2] = '{0, 0};
  logic source_cut [2] = '{1'b0, 1'b0};
  int resend_from [2] = '{0, 0};

  // Both copies are in reset from the start, and nothing is judged before that reset has acted.
  always @(posedge clk) begin
    for (int c = 0; c < 2 && cycle > 3; c++) begin
      if (in_valid[c] && in_ready[c]) begin
        if (source_cut[c] && stream[c][source_index[c]][256]) begin
          source_index[c] = resend_from[c];
          source_cut[c] = 1'b0;
        end else begin
          source_index[c]++;
        end
      end
      if (source_cut[c] && !(in_valid[c] && !in_ready[c]) && source_index[c] < stream[c].size() &&
          packet_start[c][source_index[c]]) begin
        source_index[c] = resend_from[c];
        source_cut[c] = 1'b0;
      end
      if (in_valid[c] && !in_ready[c]) begin
        in_valid[c] <= 1'b1;
      end else if (source_index[c] < stream[c].size()) begin
        in_valid[c] <= 1'b1;
        in_data[c] <= stream[c][source_index[c]][255:0];
        in_last[c] <= stream[c][source_index[c]][256];
      end else begin
        in_valid[c] <= 1'b0;
      end
    end
  end

  // OUTPUT SINKS
  int finished [2] = '{0, 0};        // blocks of planned[] finished
  int data_words [2] = '{0, 0};
  int lost_faces [2] = '{0, 0};
  logic sink_hold [2] = '{1'b0, 1'b0};
  logic [1:0] expected_lost [2][int];  // east and west face-lost flags of each block number, where judged

  always @(posedge clk) begin
    for (int c = 0; c < 2 && cycle > 3; c++) begin
      if (out_valid[c] && out_ready[c]) begin
        if (!out_last[c]) begin
          data_words[c]++;
        end else if (finished[c] >= planned[c].size()) begin
          complain($sformatf("copy %s sent a trailer for block %h beyond its plan", c == A ? "A" : "B", out_data[c][15:0]));
        end else begin
          int number;
          number = planned[c][finished[c]];
          if (out_data[c][15:0] != 16'(number) || out_data[c][24:16] != 9'(own_voxels[number]) ||
              out_data[c][33:32] != 0 || data_words[c] != passes * own_voxels[number]) begin
            complain($sformatf("copy %s trailer %h after %0d data words, expected block %h with %0d voxels",
                               c == A ? "A" : "B", out_data[c][35:0], data_words[c], number, own_voxels[number]));
          end
          if (expected_lost[c].exists(number) && out_data[c][35:34] != expected_lost[c][number]) begin
            complain($sformatf("copy %s trailer of block %h has face-lost flags east %b west %b, expected east %b west %b",
                               c == A ? "A" : "B", number, out_data[c][35], out_data[c][34],
                               expected_lost[c][number][1], expected_lost[c][number][0]));
          end
          lost_faces[c] += int'(out_data[c][34]) + int'(out_data[c][35]);
          finished[c]++;
          data_words[c] = 0;
        end
      end
      out_ready[c] <= draw() % 4 != 0 && !sink_hold[c];
    end
  end

  // LINK MONITORS
  // Direction 0 is A to B, 1 is B to A. Credits that the receiver grants minus credited words that the sender
  // sends must stay within 0..4 once the sender has answered the receiver's link init, or has been answered
  // after its own reset. The sender's words before its acknowledge used credits from before the init.
  typedef enum int {OFF, COUNTING} credit_state_t;
  credit_state_t credit_state [2] = '{OFF, OFF};
  int credit_count [2] = '{0, 0};
  int credits_since_init [2] = '{0, 0};
  logic awaiting_up [2] = '{1'b0, 1'b0};
  int sent_words [2] = '{0, 0};      // credited words since the last probe
  int face_data [2] = '{0, 0};
  logic in_face [2] = '{1'b0, 1'b0};
  int reset_high_edges [2] = '{0, 0};
  logic start_sent [2] = '{1'b0, 1'b0};  // a face start went out since the sender's reset
  logic [15:0] last_start [2];
  logic [15:0] last_end [2];
  int link_inits [2] = '{0, 0};
  int link_acks [2] = '{0, 0};
  int link_credits [2] = '{0, 0};    // credits that the receiver returned

  always @(posedge clk) begin
    logic sender_valid [2];
    logic [143:0] sender_word [2];
    logic receiver_valid [2];
    logic [143:0] receiver_word [2];
    logic receiver_credit [2];
    cycle++;
    sender_valid = '{e_tx_valid[A], w_tx_valid[B]};
    sender_word = '{e_tx_data[A], w_tx_data[B]};
    receiver_valid = '{w_tx_valid[B], e_tx_valid[A]};
    receiver_word = '{w_tx_data[B], e_tx_data[A]};
    receiver_credit = '{w_rx_credit[B], e_rx_credit[A]};

    for (int c = 0; c < 2; c++) begin
      reset_high_edges[c] = rst_n[c] ? reset_high_edges[c] + 1 : 0;
    end

    for (int d = 0; d < 2; d++) begin
      int sender;
      int receiver;
      sender = d == 0 ? A : B;
      receiver = d == 0 ? B : A;
      if (!rst_n[sender] || !rst_n[receiver]) begin
        credit_state[d] = OFF;
        credits_since_init[d] = 0;
        awaiting_up[d] = 1'b1;
      end else begin
        if (receiver_credit[d]) begin
          credits_since_init[d]++;
        end
        if (receiver_valid[d] && receiver_word[d][139:137] == LINK_INIT) begin
          credits_since_init[d] = 0;
          credit_state[d] = OFF;
        end
        if (receiver_valid[d] && receiver_word[d][139:137] == LINK_ACK && receiver_credit[d]) begin
          complain($sformatf("%s link: credit returned in the cycle of the link acknowledge", d == 0 ? "A to B" : "B to A"));
        end
        if (receiver_valid[d] && receiver_word[d][139:137] == LINK_ACK && awaiting_up[d] && reset_high_edges[sender] > 4) begin
          credit_state[d] = COUNTING;
          credit_count[d] = 0;
          awaiting_up[d] = 1'b0;
        end else if (credit_state[d] == COUNTING && receiver_credit[d]) begin
          credit_count[d]++;
        end
        if (sender_valid[d] && sender_word[d][139:137] == LINK_ACK) begin
          credit_state[d] = COUNTING;
          credit_count[d] = credits_since_init[d];
          awaiting_up[d] = 1'b0;
        end else if (credit_state[d] == COUNTING && sender_valid[d] && sender_word[d][139:137] <= FACE_END) begin
          credit_count[d]--;
        end
        if (credit_state[d] == COUNTING && (credit_count[d] < 0 || credit_count[d] > 4)) begin
          complain($sformatf("%s link holds %0d credits by the pins", d == 0 ? "A to B" : "B to A", credit_count[d]));
          credit_state[d] = OFF;
        end
      end

      // The acknowledge names the last face start that its sender sent on the link since its own reset.
      if (!rst_n[sender]) begin
        start_sent[d] = 1'b0;
      end else if (sender_valid[d] && sender_word[d][139:137] == LINK_ACK) begin
        if ((sender_word[d] & ~(144'h7 << 137) & ~144'h1_FFFF) != 0 ||
            sender_word[d][16:0] != {start_sent[d], start_sent[d] ? last_start[d] : 16'h0}) begin
          complain($sformatf("%s link acknowledge %036h, expected bits 16:0 %b %04h from the face starts sent",
                             d == 0 ? "A to B" : "B to A", sender_word[d], start_sent[d],
                             start_sent[d] ? last_start[d] : 16'h0));
        end
      end
      if (receiver_credit[d]) begin
        link_credits[d]++;
      end

      if (sender_valid[d]) begin
        if (sender_word[d][139:137] <= FACE_END) begin
          sent_words[d]++;
        end
        if (sender_word[d][139:137] == LINK_INIT) begin
          link_inits[d]++;
        end else if (sender_word[d][139:137] == LINK_ACK) begin
          link_acks[d]++;
        end
        if (sender_word[d][139:137] == FACE_START) begin
          in_face[d] = 1'b1;
          face_data[d] = 0;
          start_sent[d] = 1'b1;
          last_start[d] = sender_word[d][15:0];
        end else if (sender_word[d][139:137] == FACE_END) begin
          in_face[d] = 1'b0;
          last_end[d] = sender_word[d][15:0];
        end else if (sender_word[d][139:137] == DATA) begin
          face_data[d]++;
        end else if (sender_word[d][139:137] > LINK_ACK) begin
          complain($sformatf("%s link word of reserved type: %036h", d == 0 ? "A to B" : "B to A", sender_word[d]));
        end
      end
    end

    if (!row && cycle > 3 && (w_tx_valid[A] && w_tx_data[A][139:137] != LINK_INIT || e_tx_valid[B] && e_tx_data[B][139:137] != LINK_INIT)) begin
      complain("word other than link init toward an absent neighbor");
    end
    if (!row && cycle > 3 && (w_rx_credit[A] || e_rx_credit[B])) begin
      complain("credit returned toward an absent neighbor");
    end
  end

  // OUTER NEIGHBORS
  // In the row test the bench stands for A's west and B's east neighbor. Each answers a link init at once,
  // returns a credit for every word in the cycle after it, and sends an empty face for each block of its list as
  // soon as its copy has taken that block's header. Like a neighbor copy it sends no face twice, so a copy that
  // was reset gets the faces of its resent blocks only from the first block after its acknowledge's number.
  logic outer_up [2] = '{1'b0, 1'b0};
  int outer_credits [2] = '{0, 0};
  int outer_grants [2] = '{0, 0};
  logic outer_ack_owed [2] = '{1'b0, 1'b0};
  int outer_ack_wait [2] = '{0, 0};
  logic outer_in_face [2] = '{1'b0, 1'b0};
  logic outer_start_sent [2] = '{1'b0, 1'b0};
  logic [15:0] outer_start [2] = '{16'h0, 16'h0};
  logic [16:0] outer_acknowledged [2];
  int outer_faces [2][$];            // block numbers whose faces are still to be sent
  logic header_taken [2] = '{1'b0, 1'b0};
  logic [15:0] latest_header [2];

  always @(posedge clk) begin
    for (int c = 0; c < 2 && row && cycle > 3; c++) begin
      logic valid;
      logic [143:0] word;
      logic credit;
      valid = c == A ? w_tx_valid[A] : e_tx_valid[B];
      word = c == A ? w_tx_data[A] : e_tx_data[B];
      credit = c == A ? w_rx_credit[A] : e_rx_credit[B];
      outer_valid[c] <= 1'b0;
      outer_data[c] <= '0;
      outer_credit[c] <= 1'b0;

      if (in_valid[c] && in_ready[c] && in_data[c][255] && in_data[c][254:252] == 3'd1) begin
        header_taken[c] = 1'b1;
        latest_header[c] = in_data[c][15:0];
      end

      // RECEIVE
      if (credit && outer_up[c]) begin
        outer_credits[c]++;
        if (outer_credits[c] > 4) begin
          complain($sformatf("copy %s returned more than 4 credits to its outer neighbor", c == A ? "A" : "B"));
        end
      end
      if (valid) begin
        case (word[139:137])
          LINK_INIT: begin
            outer_up[c] = 1'b1;
            outer_credits[c] = 0;
            outer_grants[c] = 0;
            outer_ack_owed[c] = 1'b1;
            outer_ack_wait[c] = 1;
          end
          LINK_ACK: begin
            if (!outer_up[c]) begin
              outer_grants[c] = 4;
            end
            outer_up[c] = 1'b1;
          end
          DATA, FACE_START, FACE_END: begin
            if (outer_up[c]) begin
              outer_grants[c]++;
            end
          end
          default: complain($sformatf("copy %s sent its outer neighbor a reserved type: %036h", c == A ? "A" : "B", word));
        endcase
      end

      // CREDIT RETURN
      if (outer_grants[c] > 0 && !outer_ack_owed[c]) begin
        outer_credit[c] <= 1'b1;
        outer_grants[c]--;
      end

      // SEND
      if (outer_ack_owed[c] && outer_ack_wait[c] > 0) begin
        outer_ack_wait[c]--;
      end else if (outer_ack_owed[c]) begin
        outer_valid[c] <= 1'b1;
        outer_data[c] <= {4'b0, LINK_ACK, 120'b0, outer_start_sent[c], outer_start[c]};
        outer_acknowledged[c] = {outer_start_sent[c], outer_start[c]};
        outer_ack_owed[c] = 1'b0;
        outer_grants[c] = 4;
      end else if (outer_up[c] && outer_credits[c] > 0 && outer_faces[c].size() != 0) begin
        if (outer_in_face[c]) begin
          outer_valid[c] <= 1'b1;
          outer_data[c] <= {4'b0, FACE_END, 121'b0, 16'(outer_faces[c][0])};
          outer_credits[c]--;
          outer_in_face[c] = 1'b0;
          void'(outer_faces[c].pop_front());
        end else if (header_taken[c] && $signed(16'(latest_header[c] - 16'(outer_faces[c][0]))) >= 0) begin
          outer_valid[c] <= 1'b1;
          outer_data[c] <= {4'b0, FACE_START, 121'b0, 16'(outer_faces[c][0])};
          outer_credits[c]--;
          outer_in_face[c] = 1'b1;
          outer_start_sent[c] = 1'b1;
          outer_start[c] = 16'(outer_faces[c][0]);
        end
      end
    end
  end

  // STEPS
  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic configure(input int c, input logic [1:0] value);
    logic error;
    if (c == A) begin
      copy[0].ahb.write(CONFIG, {30'b0, value}, error);
    end else begin
      copy[1].ahb.write(CONFIG, {30'b0, value}, error);
    end
    if (error) complain("CONFIG write got an ERROR response");
    if (c == A) begin
      copy[0].ahb.write(CTRL, 32'h1, error);
    end else begin
      copy[1].ahb.write(CTRL, 32'h1, error);
    end
    if (error) complain("CTRL write got an ERROR response");
  endtask

  task automatic await_finished(input string name, input longint limit = SCENARIO_CYCLES);
    longint start;
    start = cycle;
    while (!(finished[A] == planned[A].size() && finished[B] == planned[B].size() &&
             source_index[A] >= stream[A].size() && source_index[B] >= stream[B].size() && !source_cut[A] &&
             !source_cut[B])) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        complain($sformatf("%s: deadlock, A finished %0d of %0d blocks, B %0d of %0d", name, finished[A],
                           planned[A].size(), finished[B], planned[B].size()));
        finish_failed();
      end
    end
    clocks(200);
  endtask

  // A copy that comes out of reset gets every block without a trailer again, after the rest of the cut packet.
  task automatic resend(input int c);
    resend_from[c] = block_position[c][planned[c][finished[c]]];
    data_words[c] = 0;
    source_cut[c] = 1'b1;
  endtask

  // The sender must hold exactly 4 credits: with the receiver's FIFO held by a face start whose block has not
  // arrived, it sends 4 credited words and then stops.
  task automatic probe_credits(input int d);
    int sender;
    int receiver;
    int number;
    sender = d == 0 ? A : B;
    receiver = d == 0 ? B : A;
    number = next_number++;
    sent_words[d] = 0;
    push_block(number, sender == A, sender == B);
    clocks(3000);
    if (sent_words[d] != 4) begin
      complain($sformatf("%s link sent %0d credited words into a held FIFO, expected exactly 4",
                         d == 0 ? "A to B" : "B to A", sent_words[d]));
    end
    planned[receiver].push_back(number);
    block_position[receiver][number] = stream[receiver].size();
    for (int i = block_position[sender][number]; i < stream[sender].size(); i++) begin
      stream[receiver].push_back(stream[sender][i]);
      packet_start[receiver].push_back(packet_start[sender][i]);
    end
    await_finished("credit probe");
  endtask

  task automatic scenario(input string name, input logic reset_a, input logic reset_b, input int offset,
                          input logic b_first);
    int watched;
    longint start;
    start = cycle;
    for (int i = 0; i < BATCH; i++) begin
      push_block(next_number++, 1'b1, 1'b1);
    end

    // Reset in mid-face on the link that the reset side sends.
    watched = reset_a ? 0 : 1;
    do begin
      @(posedge clk);
    end while (!(in_face[watched] && face_data[watched] >= 8));
    @(posedge clk);
    #(period_ns * (0.2 + 0.6 * real'(draw() % 100) / 100.0));
    if (reset_a) rst_n[A] = 1'b0;
    if (reset_b) rst_n[B] = 1'b0;
    clocks(6);
    #(period_ns * 0.3);
    if (reset_a && reset_b) begin
      rst_n[b_first ? B : A] = 1'b1;
      resend(b_first ? B : A);
      clocks(offset);
      #(period_ns * 0.1);
      rst_n[b_first ? A : B] = 1'b1;
      resend(b_first ? A : B);
    end else begin
      if (reset_a) begin
        rst_n[A] = 1'b1;
        resend(A);
      end
      if (reset_b) begin
        rst_n[B] = 1'b1;
        resend(B);
      end
    end

    // Blocks after the reset close the faces that the reset side waits for again.
    for (int i = 0; i < TAIL; i++) begin
      push_block(next_number++, 1'b1, 1'b1);
    end
    await_finished(name);
    $display("INFO %s: %0d cycles, faces flagged lost so far A %0d B %0d", name, cycle - start, lost_faces[A],
             lost_faces[B]);
    probe_credits(0);
    probe_credits(1);
  endtask

  // ROW WITH ONE COPY AHEAD
  // Two voxels in each of two own rows at x = 0 and 1, and a third at x = 31, or at x = 30 for a block whose
  // east face must be empty. The output voxel count is the same either way.
  task automatic push_row_block(input int c, input int number, input logic east_edge, input logic to_plan);
    logic [256:0] words [$];
    words.push_back(header(3'd1, 16'(number), 1'b0));
    for (int r = 0; r < 2; r++) begin
      words.push_back(voxel(0, 4 + 5 * r, 2 + 3 * r, 1'b0));
      words.push_back(voxel(1, 4 + 5 * r, 2 + 3 * r, 1'b0));
      words.push_back(voxel(east_edge ? 31 : 30, 4 + 5 * r, 2 + 3 * r, 1'b0));
    end
    words[words.size() - 1][256] = 1'b1;
    own_voxels[number] = 6;
    if (to_plan) begin
      block_position[c][number] = stream[c].size();
      planned[c].push_back(number);
    end
    foreach (words[i]) begin
      stream[c].push_back(words[i]);
      packet_start[c].push_back(i == 0);
    end
  endtask

  // A and B finish blocks 1 and 2 with B's output held. A then loads block 3, whose east face is empty and
  // waits in B's receive FIFO ahead of B's header. With weights, A's next weight header waits for block 3;
  // without, A also loads block 4, whose empty face follows. B is then reset alone and gets every block again,
  // while A still waits for B's faces. Blocks up to the last face start that A sent lose their west face at B,
  // blocks 1 and 2 also their east face, since the east neighbor sent those before the reset.
  task automatic row_scenario(input string name, input logic weights);
    int n [7];
    int finished_a;
    int finished_b;
    int inits;
    int acks;
    int credits_ab;
    int credits_ba;
    longint start;
    longint reset_end;
    for (int i = 1; i <= 6; i++) begin
      n[i] = next_number++;
      outer_faces[A].push_back(n[i]);
      outer_faces[B].push_back(n[i]);
      expected_lost[A][n[i]] = 2'b00;
      expected_lost[B][n[i]] = 2'b00;
    end
    expected_lost[B][n[1]] = 2'b11;
    expected_lost[B][n[2]] = 2'b11;
    expected_lost[B][n[3]] = 2'b01;
    if (!weights) begin
      expected_lost[B][n[4]] = 2'b01;
    end
    finished_a = finished[A];
    finished_b = finished[B];
    start = cycle;

    // BLOCKS 1 AND 2
    sink_hold[B] = 1'b1;
    for (int i = 1; i <= 2; i++) begin
      push_row_block(A, n[i], 1'b1, 1'b1);
      push_row_block(B, n[i], 1'b1, 1'b1);
    end
    while (!(finished[A] == finished_a + 2 && source_index[B] >= stream[B].size() && out_valid[B])) begin
      @(posedge clk);
      if (cycle - start > ROW_CYCLES) begin
        complain($sformatf("%s: A finished %0d of blocks 1 and 2 and B took %0d of %0d words", name,
                           finished[A] - finished_a, source_index[B], stream[B].size()));
        finish_failed();
      end
    end
    clocks(500);

    // A AHEAD
    push_row_block(A, n[3], 1'b0, 1'b1);
    if (weights) begin
      push_weights(A, 8'd2);
    end
    push_row_block(A, n[4], weights, 1'b1);
    start = cycle;
    // The weight packet stops at the head of the input buffer, so the port takes a few of its words first.
    while (!(weights ? last_end[0] == 16'(n[3]) && in_valid[A] && !in_ready[A] : last_end[0] == 16'(n[4]))) begin
      @(posedge clk);
      if (cycle - start > ROW_CYCLES) begin
        complain($sformatf("%s: A sent no empty face for block %h with B's header held (last face end %h, A offers word %0d of %0d, valid %b ready %b)",
                           name, 16'(weights ? n[3] : n[4]), last_end[0], source_index[A], stream[A].size(), in_valid[A], in_ready[A]));
        finish_failed();
      end
    end
    clocks(200);
    if (finished[B] != finished_b || data_words[B] != 0) begin
      complain($sformatf("%s: B sent output words with its out_ready held low", name));
    end
    if (weights && !(in_valid[A] && !in_ready[A] && source_index[A] < block_position[A][n[4]])) begin
      complain($sformatf("%s: A took the weight packet while block %h waits for B's face", name, 16'(n[3])));
    end

    // RESET OF B ALONE
    inits = link_inits[1];
    acks = link_acks[0];
    credits_ab = link_credits[0];
    credits_ba = link_credits[1];
    @(posedge clk);
    #(period_ns * (0.2 + 0.6 * real'(draw() % 100) / 100.0));
    rst_n[B] = 1'b0;
    clocks(5);
    #(period_ns * 0.3);
    rst_n[B] = 1'b1;
    reset_end = cycle;
    clocks(100);
    if (link_inits[1] != inits + 1 || link_acks[0] != acks + 1) begin
      complain($sformatf("%s: B sent %0d link inits and A %0d acknowledges in the 100 cycles after B's reset, expected 1 each",
                         name, link_inits[1] - inits, link_acks[0] - acks));
    end
    if (link_credits[0] - credits_ab < 4 || link_credits[1] - credits_ba < 4) begin
      complain($sformatf("%s: after B's reset B returned %0d credits and A %0d, expected at least 4 each", name,
                         link_credits[0] - credits_ab, link_credits[1] - credits_ba));
    end
    if (outer_acknowledged[B] !== {1'b1, 16'(n[2])}) begin
      complain($sformatf("%s: B's east neighbor acknowledged with %b %04h, expected face start %04h", name,
                         outer_acknowledged[B][16], outer_acknowledged[B][15:0], n[2]));
    end
    $display("INFO %s: A acknowledged B's link init with face start %04h, the east neighbor with %04h", name,
             last_start[0], outer_acknowledged[B][15:0]);

    // B AGAIN
    push_row_block(B, n[1], 1'b1, 1'b0);
    push_row_block(B, n[2], 1'b1, 1'b0);
    push_row_block(B, n[3], 1'b1, 1'b1);
    if (weights) begin
      push_weights(B, 8'd2);
    end
    for (int i = 4; i <= 6; i++) begin
      push_row_block(B, n[i], 1'b1, 1'b1);
    end
    push_row_block(A, n[5], 1'b1, 1'b1);
    push_row_block(A, n[6], 1'b1, 1'b1);
    sink_hold[B] = 1'b0;
    await_finished(name, ROW_CYCLES);
    $display("INFO %s: every block of both copies ended %0d cycles after B's reset", name, cycle - reset_end);
  endtask

  // MAIN
  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    row = test == "row";
    if (test != "resets" && !row) begin
      complain($sformatf("unknown test %s", test));
    end
    random_state = 32'h5EED_0001 ^ (seed * 32'h9E37_79B9);
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    fork
      forever begin
        #(real'(low_ps) / 1000.0);
        clk = 1'b1;
        #(real'(high_ps) / 1000.0);
        clk = 1'b0;
      end
      begin
        #0.37;
        forever begin
          #1.25;
          fclk = 1'b1;
          #1.25;
          fclk = 1'b0;
        end
      end
    join_none

    push_weights(A, 8'd1);
    push_weights(B, 8'd1);
    #20;
    frst_n = 1'b1;
    clocks(5);
    rst_n[A] = 1'b1;
    clocks(3);
    rst_n[B] = 1'b1;
    repeat (12) @(posedge fclk);
    begin
      logic [31:0] id;
      logic error;
      copy[0].ahb.read(12'h000, id, error);
      if (error || (id[7:4] != 2 && id[7:4] != 4)) begin
        complain($sformatf("ID reads %h", id));
      end else begin
        passes = 16 / int'(id[7:4]);
      end
    end
    configure(A, row ? 2'b11 : 2'b10);
    configure(B, row ? 2'b11 : 2'b01);

    if (row) begin
      row_scenario("row with weights", 1'b1);
      row_scenario("row without weights", 1'b0);
    end else begin
      for (int i = 0; i < 2; i++) begin
        push_block(next_number++, 1'b1, 1'b1);
      end
      await_finished("start");
      probe_credits(0);
      probe_credits(1);

      scenario("A alone", 1'b1, 1'b0, 0, 1'b0);
      scenario("B alone", 1'b0, 1'b1, 0, 1'b0);
      scenario("both, offset 0", 1'b1, 1'b1, 0, 1'b0);
      scenario("both, offset 1, B first", 1'b1, 1'b1, 1, 1'b1);
      scenario("both, offset 16", 1'b1, 1'b1, 16, 1'b0);
      scenario("both, offset 24, B first", 1'b1, 1'b1, 24, 1'b1);
      scenario("both, offset 40", 1'b1, 1'b1, 40, 1'b0);
    end

    if (errors + ahb_errors[A] + ahb_errors[B] != 0) begin
      finish_failed();
    end
    $display("INFO %0d cycles, A finished %0d blocks, B %0d", cycle, finished[A], finished[B]);
    $display("BENCH PASS");
    $finish;
  end

  always @(posedge clk) begin
    if (errors + ahb_errors[A] + ahb_errors[B] != 0) begin
      clocks(30);
      finish_failed();
    end
  end

endmodule
