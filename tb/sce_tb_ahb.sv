// AHB-Lite master for one sce slave, with the checks of the slave's responses.
module sce_tb_ahb (
  input  logic        fclk,
  input  logic        frst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp,
  output int          errors
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // REQUEST QUEUE
  logic        request_write [$];
  logic [11:0] request_address [$];
  logic [31:0] request_data [$];
  logic [2:0]  request_size [$];

  int unsigned issued = 0;
  int unsigned completed = 0;
  logic [31:0] result_data [int unsigned];
  logic        result_error [int unsigned];
  realtime     taken_time [int unsigned];     // edge at which the slave took the address phase
  realtime     result_time [int unsigned];    // edge at which the data phase ended

  // BUS PHASES
  logic        address_valid = 1'b0;
  int unsigned address_id = 0;
  logic        address_write = 1'b0;
  logic [31:0] address_data = '0;
  logic        data_valid = 1'b0;
  int unsigned data_id = 0;

  // The interconnect gives the master the ready of the slave that owns the data phase, else its own default.
  assign hready = data_valid ? hreadyout : 1'b1;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    errors = 0;
  end

  always @(posedge fclk) begin
    if (hready) begin
      if (data_valid) begin
        result_data[data_id] = hrdata;
        result_error[data_id] = hresp;
        result_time[data_id] = $realtime;
        completed = data_id + 1;
      end
      if (address_valid) begin
        taken_time[address_id] = $realtime;
      end

      data_valid <= address_valid;
      data_id <= address_id;
      hwdata <= address_valid && address_write ? address_data : 32'h0;

      if (request_write.size() != 0) begin
        address_valid <= 1'b1;
        address_id <= issued;
        address_write <= request_write[0];
        address_data <= request_data[0];
        hsel <= 1'b1;
        htrans <= NONSEQ;
        haddr <= request_address[0];
        hwrite <= request_write[0];
        hsize <= request_size[0];
        issued = issued + 1;
        void'(request_write.pop_front());
        void'(request_address.pop_front());
        void'(request_data.pop_front());
        void'(request_size.pop_front());
      end else begin
        address_valid <= 1'b0;
        hsel <= 1'b0;
        htrans <= IDLE;
        haddr <= '0;
        hwrite <= 1'b0;
        hsize <= 3'b010;
      end
    end
  end

  // TRANSFER TASKS
  function automatic int unsigned queue_transfer(input logic write, input logic [11:0] address,
                                                 input logic [31:0] data, input logic [2:0] size = 3'b010);
    request_write.push_back(write);
    request_address.push_back(address);
    request_data.push_back(data);
    request_size.push_back(size);
    return issued + request_write.size() - 1;
  endfunction

  task automatic wait_transfer(input int unsigned id, output logic [31:0] data, output logic error);
    while (completed <= id) begin
      @(posedge fclk);
    end
    data = result_data[id];
    error = result_error[id];
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic error,
                       input logic [2:0] size = 3'b010);
    int unsigned id;
    logic [31:0] ignored;
    id = queue_transfer(1'b1, address, data, size);
    wait_transfer(id, ignored, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int unsigned id;
    id = queue_transfer(1'b0, address, 32'h0);
    wait_transfer(id, data, error);
  endtask

  function automatic int unsigned waiting();
    return request_write.size();
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge fclk);
  endtask

  // RESPONSE CHECKS
  // The internal reset follows frst_n through two synchronizer edges, so the port is judged from the
  // third edge after the pin falls. After release the slave owes one ERROR response, cut short when an
  // address phase moves in its first cycle with nothing waiting on the slave.
  typedef enum int {NORMAL, IN_RESET, AWAIT_ERROR, ERROR_SECOND} state_t;
  state_t state = IN_RESET;
  int edges_low = 0;
  int edges_high = 0;
  int error_seen = 0;
  int error_started = 0;             // first ERROR cycles seen
  logic taken_in_first = 1'b0;       // an address phase moved in the first ERROR cycle, so the slave serves it

  task automatic complain(input string text);
    $display("ERROR at %0.3f ns: ahb: %s", $realtime, text);
    errors = errors + 1;
  endtask

  always @(posedge fclk) begin
    if (!frst_n) begin
      edges_low = edges_low + 1;
      edges_high = 0;
      state = IN_RESET;
      if (edges_low >= 3 && (hreadyout !== 1'b0 || hresp !== 1'b0)) begin
        complain($sformatf("hreadyout %b hresp %b during the fabric reset", hreadyout, hresp));
      end
    end else begin
      edges_high = edges_high + 1;
      edges_low = 0;
      case (state)
        IN_RESET: begin
          if (edges_high <= 2 && (hreadyout !== 1'b0 || hresp !== 1'b0)) begin
            complain($sformatf("hreadyout %b hresp %b while the fabric reset is released", hreadyout, hresp));
          end
          if (edges_high >= 2) begin
            state = AWAIT_ERROR;
          end
        end
        AWAIT_ERROR: begin
          if (hreadyout === 1'b0 && hresp === 1'b1) begin
            state = ERROR_SECOND;
            error_started = error_started + 1;
            taken_in_first = !data_valid && hsel && htrans[1];
          end else if (hreadyout !== 1'b0 || hresp !== 1'b0) begin
            complain($sformatf("no ERROR response after the fabric reset (hreadyout %b hresp %b)", hreadyout, hresp));
            state = NORMAL;
          end else if (edges_high > 8) begin
            complain("no ERROR response within 8 fclk cycles of the fabric reset");
            state = NORMAL;
          end
        end
        ERROR_SECOND: begin
          if (taken_in_first && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
            complain($sformatf("transfer taken in the first ERROR cycle got hreadyout %b hresp %b", hreadyout, hresp));
          end else if (!taken_in_first && (hreadyout !== 1'b1 || hresp !== 1'b1)) begin
            complain($sformatf("ERROR response second cycle is hreadyout %b hresp %b", hreadyout, hresp));
          end
          error_seen = error_seen + 1;
          state = NORMAL;
        end
        default: begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
            complain($sformatf("wait state or ERROR outside a reset (hreadyout %b hresp %b)", hreadyout, hresp));
          end
        end
      endcase
    end
  end

endmodule
