// One halo link: pin registers, send queue, credits, link reset and receive FIFO.
module sce_halo_link (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // pins toward the neighbor
  output logic [143:0] tx_data,
  output logic         tx_valid,
  input  logic         tx_credit,
  input  logic [143:0] rx_data,
  input  logic         rx_valid,
  output logic         rx_credit,
  // front side
  input  logic         push,
  input  logic [143:0] push_word,
  output logic         push_ready,
  output logic         pop_valid,
  output logic [143:0] pop_word,
  input  logic         pop,
  output logic         link_init,
  output logic         link_up,
  output logic         bound_load,       // received acknowledge names a last face start
  output logic [15:0]  bound_number
);

  localparam logic [2:0] TYPE_START = 3'd1;
  localparam logic [2:0] TYPE_END   = 3'd2;
  localparam logic [2:0] TYPE_INIT  = 3'd3;
  localparam logic [2:0] TYPE_ACK   = 3'd4;
  localparam int         RX_DEPTH   = 4;      // receive FIFO and head register

  logic [143:0] rx_data_q;
  logic         rx_valid_q;
  logic         tx_credit_q;
  logic         pins_open_q;    // pin flops count from the second cycle after reset
  logic [143:0] tx_data_q;
  logic         tx_valid_q;
  logic         rx_credit_q;

  logic         init_pending_q;
  logic         up_q;
  logic         granted_q;
  logic         drop_q;         // drop received words up to the next face start
  logic [2:0]   credits_q;
  logic [2:0]   pending_q;
  logic         link_init_q;
  logic         start_sent_q;   // a face start has moved on tx_data since reset
  logic [15:0]  start_number_q; // block number of the last one

  logic [2:0]   rx_type;
  logic         rx_word;
  logic         rx_init;
  logic         rx_ack;
  logic         rx_face;
  logic         rx_keep;
  logic         rx_store;
  logic         rx_skip;
  logic         credit_in;
  logic         grant;
  logic         popped;
  logic         credit_out;
  logic         send_face;
  logic         send_any;
  logic [143:0] link_word;

  logic [143:0] queue_head;
  logic         queue_empty;
  logic         queue_full;
  logic         fifo_empty;
  logic         fifo_full;
  logic         fifo_pop;
  logic [143:0] fifo_head;
  logic         head_valid_q;
  logic [143:0] head_word_q;
  logic         head_clk;

  // PIN REGISTERS
  // The input flops have no reset, so that only buffers sit between pin and
  // flop. Their words are ignored until the second cycle after reset, which
  // also drops what the neighbor sent in the last cycle of our reset.
  always_ff @(posedge clk) begin
    rx_data_q   <= rx_data;
    rx_valid_q  <= rx_valid;
    tx_credit_q <= tx_credit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pins_open_q <= 1'b0;
    end else begin
      pins_open_q <= 1'b1;
    end
  end

  assign tx_data   = tx_data_q;
  assign tx_valid  = tx_valid_q & ~rst;
  assign rx_credit = rx_credit_q & ~rst;

  // RECEIVED WORD
  assign rx_type   = rx_data_q[139:137];
  assign rx_word   = rx_valid_q & pins_open_q;
  assign rx_init   = rx_word & (rx_type == TYPE_INIT);
  assign rx_ack    = rx_word & (rx_type == TYPE_ACK);
  assign rx_face   = rx_word & (rx_type <= TYPE_END) & up_q;
  assign rx_keep   = rx_face & (~drop_q | (rx_type == TYPE_START));
  assign rx_skip   = rx_face & drop_q & (rx_type != TYPE_START);
  assign rx_store  = rx_keep & ~fifo_full;
  assign credit_in = tx_credit_q & up_q;

  // LINK STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      init_pending_q <= 1'b1;
      up_q           <= 1'b0;
      granted_q      <= 1'b0;
      drop_q         <= 1'b1;
      link_init_q    <= 1'b0;
    end else begin
      init_pending_q <= 1'b0;
      up_q           <= up_q | rx_init | rx_ack;
      granted_q      <= granted_q | rx_init | rx_ack;
      drop_q         <= rx_init | (drop_q & ~rx_keep);
      link_init_q    <= rx_init;
    end
  end

  assign link_init = link_init_q;
  assign link_up   = up_q;

  // LOST-FACE BOUND
  // An acknowledge with bit 16 set names the last face start that the
  // neighbor sent before our init reached it. Those faces are lost.
  assign bound_load   = rx_ack & rx_data_q[16];
  assign bound_number = rx_data_q[15:0];

  // CREDITS
  // A received init always finds the link past its init cycle, because the
  // pin flops are still closed then, so the acknowledge goes out at once and
  // never waits behind the init.
  assign grant      = rx_init | (rx_ack & ~granted_q);
  assign popped     = pop & head_valid_q;
  assign credit_out = (pending_q != 3'd0) & ~rx_init;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_q <= 3'd0;
    end else if (rx_init) begin
      credits_q <= 3'd0;
    end else begin
      credits_q <= credits_q + {2'b0, credit_in} - {2'b0, send_face};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 3'd0;
    end else if (grant) begin
      pending_q <= 3'(RX_DEPTH);
    end else begin
      pending_q <= pending_q + {2'b0, popped} + {2'b0, rx_skip} - {2'b0, credit_out};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_credit_q <= 1'b0;
    end else begin
      rx_credit_q <= credit_out;
    end
  end

  // TRANSMIT
  assign send_face = ~rx_init & (credits_q != 3'd0) & ~queue_empty;
  assign send_any  = init_pending_q | rx_init | send_face;
  assign link_word = init_pending_q ? {4'b0, TYPE_INIT, 137'b0} :
                                      {4'b0, TYPE_ACK, 120'b0, start_sent_q, start_number_q};

  // Credits are 0 from a received init to our acknowledge, so the last face
  // start recorded here is the last one sent before the init arrived.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_sent_q   <= 1'b0;
      start_number_q <= '0;
    end else if (send_face && queue_head[139:137] == TYPE_START) begin
      start_sent_q   <= 1'b1;
      start_number_q <= queue_head[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid_q <= 1'b0;
    end else begin
      tx_valid_q <= send_any;
    end
  end

  always_ff @(posedge clk) begin
    if (send_any) begin
      tx_data_q <= send_face ? queue_head : link_word;
    end
  end

  // SEND QUEUE
  // push_ready and pop_valid face the front, which is reset in the same
  // cycles, so they are not gated with rst. Gating them put the reset tree's
  // delay in front of the loader's and halo store's decisions.
  assign push_ready = ~queue_full;

  sce_halo_link_queue #(
    .DEPTH (2)
  ) u_send_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .flush     (1'b0),
    .push      (push & push_ready),
    .push_word (push_word),
    .pop       (send_face),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (queue_full)
  );

  // RECEIVE FIFO
  // The FIFO and the head register hold the four words of the credit loop
  // between them. A kept word that finds the FIFO full breaks the credit rule
  // of the neighbor. It is lost, and the testbench asserts that it never happens.
  sce_halo_link_queue #(
    .DEPTH (RX_DEPTH - 1)
  ) u_rx_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .flush     (rx_init),
    .push      (rx_store),
    .push_word (rx_data_q),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full)
  );

  // RECEIVE HEAD
  // The front decides on a word held in a register, away from the FIFO's read
  // mux. The word still counts as received until the front pops it, and only
  // then is its credit owed.
  assign fifo_pop = ~fifo_empty & (~head_valid_q | pop);

  always_ff @(posedge clk) begin
    if (rst || rx_init) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= fifo_pop | (head_valid_q & ~pop);
    end
  end

  sce_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (fifo_pop | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word_q <= fifo_head;
  end

  assign pop_valid = head_valid_q;
  assign pop_word  = head_word_q;

endmodule
