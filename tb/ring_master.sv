// ============================================================================
// ring_master.sv : register ring master and neighbour traffic model
// ============================================================================
`timescale 1ns/1ps

module ring_master
  import bench_pkg::*;
#(
  parameter int TIMEOUT_CYCLES = 400,
  parameter int LOSS_LIMIT     = 4
) (
  input  logic        clk,
  output logic        tx_valid,
  output logic [63:0] tx_data,
  input  logic        tx_ready,
  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  output logic        rx_ready
);

  // ==========================================================================
  // Flit fields
  // ==========================================================================
  localparam int RESP  = 63;
  localparam int WRITE = 62;
  localparam int ERROR = 61;

  // Own response bound with the downstream taking every flit
  localparam int ANSWER_LIMIT = 10;

  function automatic logic [63:0] make_flit(input bit resp, input bit write, input bit error,
                                            input logic [4:0] hops, input logic [7:0] tag,
                                            input logic [7:0] addr, input logic [31:0] data);
    return {resp, write, error, hops, tag, 8'h00, addr, data};
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================
  typedef struct {
    logic [63:0] request;
    logic [63:0] response;
    bit          busy;
    bit          sent;
    bit          discarded;
    bit          answered;
    bit          finished;
    int unsigned age;
    int unsigned expect_error;
    bit          check_data;
    logic [31:0] expected_data;
    int unsigned answer_limit;
    int unsigned taken_cycle;
    realtime     taken_time;
  } access_t;

  access_t     accesses [0:127];
  logic [63:0] send_queue [$];
  logic [63:0] forward_expected [$];
  int unsigned random_state;
  int unsigned ready_percent;
  bit          hold_ready;
  bit          one_at_a_time;
  bit          checks_on;
  int unsigned errors;
  int unsigned cycle;
  int unsigned next_tag;
  int unsigned next_foreign_tag;
  int unsigned flits_in;
  int unsigned flits_out;
  int unsigned requests_in;
  int unsigned responses_out;
  int unsigned foreign_in;
  int unsigned foreign_out;
  int unsigned foreign_lost;
  int unsigned accesses_lost;
  int unsigned error_responses;
  int unsigned slowest_answer;
  int unsigned slowest_access;

  initial begin
    tx_valid         = 1'b0;
    tx_data          = '0;
    rx_ready         = 1'b1;
    random_state     = 32'h2545_F491;
    ready_percent    = 100;
    hold_ready       = 1'b0;
    one_at_a_time    = 1'b1;
    checks_on        = 1'b0;
    errors           = 0;
    cycle            = 0;
    next_tag         = 0;
    next_foreign_tag = 0;
    flits_in         = 0;
    flits_out        = 0;
    requests_in      = 0;
    responses_out    = 0;
    foreign_in       = 0;
    foreign_out      = 0;
    foreign_lost     = 0;
    accesses_lost    = 0;
    error_responses  = 0;
    slowest_answer   = 0;
    slowest_access   = 0;
    for (int i = 0; i < 128; i++) begin
      accesses[i] = '{default: '0};
    end
  end

  task automatic configure(input int unsigned seed, input int unsigned ready_pct);
    random_state  = seeded_state(32'h7F4A_7C15, seed, 32'h0001_0001);
    ready_percent = ready_pct;
  endtask

  task automatic report_error(input string text);
    errors++;
    $display("BENCH FAIL ring: %s (ring cycle %0d, %0t)", text, cycle, $time);
  endtask

  // ==========================================================================
  // Transmit: hold each flit until the node takes it
  // ==========================================================================
  always @(posedge clk) begin
    cycle++;
    if (tx_valid && tx_ready) begin
      flits_in++;
      if (tx_data[RESP]) begin
        foreign_in++;
        forward_expected.push_back(tx_data);
      end else if (tx_data[60:56] != 5'd0) begin
        foreign_in++;
        forward_expected.push_back({tx_data[63:61], tx_data[60:56] - 5'd1, tx_data[55:0]});
      end else begin
        requests_in++;
        accesses[tx_data[54:48]].sent        = 1'b1;
        accesses[tx_data[54:48]].taken_cycle = cycle;
        accesses[tx_data[54:48]].taken_time  = $realtime;
      end
    end
    if (!tx_valid || tx_ready) begin
      if (send_queue.size() > 0) begin
        tx_valid <= 1'b1;
        tx_data  <= send_queue.pop_front();
      end else begin
        tx_valid <= 1'b0;
      end
    end

    // Time-out of lost responses, counted from the edge that took the request
    for (int i = 0; i < 128; i++) begin
      if (accesses[i].busy && accesses[i].sent && !accesses[i].finished) begin
        accesses[i].age++;
        if (accesses[i].age > TIMEOUT_CYCLES) begin
          report_error($sformatf("no response to request 0x%016h within %0d ring cycles",
                                 accesses[i].request, TIMEOUT_CYCLES));
          accesses[i].finished = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Receive: own responses by tag, forwarded flits by value
  // ==========================================================================
  // Flits are not judged before the bench has applied the first ring reset
  always @(posedge clk) begin
    int position;
    int tag;
    if (checks_on && rx_valid && rx_ready) begin
      flits_out++;
      tag = rx_data[54:48];
      if (rx_data[RESP] && !rx_data[55]) begin
        responses_out++;
        if (accesses[tag].discarded) begin
          report_error($sformatf("response 0x%016h to an access discarded by a ring reset", rx_data));
        end else if (!accesses[tag].busy || accesses[tag].finished || !accesses[tag].sent) begin
          report_error($sformatf("response 0x%016h for no access in flight", rx_data));
        end else begin
          if (rx_data[WRITE] != accesses[tag].request[WRITE] || rx_data[60:56] != 5'd0 ||
              rx_data[47:32] != accesses[tag].request[47:32]) begin
            report_error($sformatf("response 0x%016h does not match request 0x%016h", rx_data,
                                   accesses[tag].request));
          end
          if (rx_data[WRITE] && rx_data[31:0] != accesses[tag].request[31:0]) begin
            report_error($sformatf("write response 0x%016h does not echo the data", rx_data));
          end
          // An error response to a read carries 0, whether the request was refused or cut by a core reset
          if (!rx_data[WRITE] && rx_data[ERROR] && rx_data[31:0] !== 32'd0) begin
            report_error($sformatf("error response 0x%016h to a read carries data", rx_data));
          end
          if (accesses[tag].expect_error != EXPECT_ANY && rx_data[ERROR] != accesses[tag].expect_error) begin
            report_error($sformatf("response 0x%016h to request 0x%016h has error=%0d", rx_data,
                                   accesses[tag].request, rx_data[ERROR]));
          end
          if (accesses[tag].check_data && rx_data[31:0] !== accesses[tag].expected_data) begin
            report_error($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", rx_data[39:32],
                                   rx_data[31:0], accesses[tag].expected_data));
          end
          if (cycle - accesses[tag].taken_cycle > slowest_access) begin
            slowest_access = cycle - accesses[tag].taken_cycle;
          end
          if (ready_percent == 100 && cycle - accesses[tag].taken_cycle > ANSWER_LIMIT) begin
            report_error($sformatf("response 0x%016h came %0d ring cycles after its request, limit %0d",
                                   rx_data, cycle - accesses[tag].taken_cycle, ANSWER_LIMIT));
          end
          if (accesses[tag].answer_limit != 0) begin
            if (cycle - accesses[tag].taken_cycle > slowest_answer) begin
              slowest_answer = cycle - accesses[tag].taken_cycle;
            end
            if (cycle - accesses[tag].taken_cycle > accesses[tag].answer_limit) begin
              report_error($sformatf("response 0x%016h came %0d ring cycles after its request, limit %0d",
                                     rx_data, cycle - accesses[tag].taken_cycle, accesses[tag].answer_limit));
            end
          end
          error_responses += rx_data[ERROR];
          accesses[tag].response = rx_data;
          accesses[tag].answered = 1'b1;
          accesses[tag].finished = 1'b1;
        end
      end else begin
        position = -1;
        foreach (forward_expected[i]) begin
          if (position < 0 && forward_expected[i] == rx_data) begin
            position = i;
          end
        end
        if (position < 0) begin
          report_error($sformatf("flit 0x%016h on ring_out matches nothing sent", rx_data));
        end else begin
          forward_expected.delete(position);
          foreign_out++;
        end
      end
    end
    rx_ready <= !hold_ready && (next_random(random_state) % 100) < ready_percent;
  end

  // ==========================================================================
  // Register access, one tag each; answered is 0 after a time-out or a ring reset
  // ==========================================================================
  function automatic bit own_open();
    for (int i = 0; i < 128; i++) begin
      if (accesses[i].busy && !accesses[i].finished) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The node refuses a request that finds its access in progress, so the
  // master keeps one access in flight unless a run asks for more.
  task automatic post(input bit write, input logic [7:0] addr, input logic [31:0] data,
                      input int unsigned expect_error, input bit check_data, input logic [31:0] expected_data,
                      input bit urgent, input int unsigned answer_limit, output int unsigned tag);
    while (accesses[next_tag].busy || (one_at_a_time && own_open())) begin
      @(posedge clk);
    end
    tag                         = next_tag;
    next_tag                    = (next_tag + 1) % 128;
    accesses[tag]               = '{default: '0};
    accesses[tag].request       = make_flit(1'b0, write, 1'b0, 5'd0, 8'(tag), addr, data);
    accesses[tag].busy          = 1'b1;
    accesses[tag].expect_error  = expect_error;
    accesses[tag].check_data    = check_data;
    accesses[tag].expected_data = expected_data;
    accesses[tag].answer_limit  = answer_limit;
    if (urgent) begin
      send_queue.push_front(accesses[tag].request);
    end else begin
      send_queue.push_back(accesses[tag].request);
    end
  endtask

  task automatic collect(input int unsigned tag, output logic [31:0] read_data, output bit error,
                         output bit answered, output realtime taken_time);
    while (!accesses[tag].finished) begin
      @(posedge clk);
    end
    answered           = accesses[tag].answered;
    error              = accesses[tag].response[ERROR];
    read_data          = accesses[tag].response[31:0];
    taken_time         = accesses[tag].taken_time;
    accesses[tag].busy = 1'b0;
  endtask

  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                        input int unsigned expect_error, input bit check_data, input logic [31:0] expected_data,
                        input bit urgent, output logic [31:0] read_data, output bit error, output bit answered);
    int unsigned tag;
    realtime     taken_time;
    post(write, addr, data, expect_error, check_data, expected_data, urgent, 0, tag);
    collect(tag, read_data, error, answered, taken_time);
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    bit          error;
    bit          answered;
    access(1'b1, addr, data, 32'(expect_error), 1'b0, '0, 1'b0, read_data, error, answered);
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] data, input bit expect_error);
    bit error;
    bit answered;
    access(1'b0, addr, '0, 32'(expect_error), 1'b0, '0, 1'b0, data, error, answered);
  endtask

  task automatic check_register(input logic [7:0] addr, input logic [31:0] expected, input bit urgent);
    logic [31:0] data;
    bit          error;
    bit          answered;
    access(1'b0, addr, '0, EXPECT_OK, 1'b1, expected, urgent, data, error, answered);
  endtask

  // ==========================================================================
  // Neighbour traffic: requests for other nodes and passing responses
  // ==========================================================================
  task automatic send_foreign(input int unsigned count);
    logic [63:0] flit;
    bit          resp;
    logic [4:0]  hops;
    for (int i = 0; i < count; i++) begin
      resp = (next_random(random_state) % 3) == 0;
      hops = resp ? 5'(next_random(random_state)) : 5'(1 + next_random(random_state) % 31);
      flit = make_flit(resp, 1'(next_random(random_state)), resp ? 1'(next_random(random_state)) : 1'b0, hops,
                       8'h80 | 8'(next_foreign_tag), 8'(next_random(random_state)), next_random(random_state));
      next_foreign_tag = (next_foreign_tag + 1) % 128;
      send_queue.push_back(flit);
    end
  endtask

  task automatic wait_idle();
    int unsigned waited;
    waited = 0;
    while ((send_queue.size() > 0 || tx_valid || forward_expected.size() > 0 || own_open()) &&
           waited < TIMEOUT_CYCLES + 10) begin
      @(posedge clk);
      waited++;
    end
    if (forward_expected.size() > 0) begin
      report_error($sformatf("%0d forwarded flits never left the node", forward_expected.size()));
      forward_expected.delete();
    end
  endtask

  // Take back a flit that the node in reset cannot accept, so that the next flit can go first
  task automatic retract();
    if (tx_valid) begin
      if (tx_data[RESP] || tx_data[60:56] != 5'd0 || !accesses[tx_data[54:48]].finished) begin
        send_queue.push_front(tx_data);
      end
      tx_valid <= 1'b0;
    end
  endtask

  // A ring reset of the node discards what it holds; nothing sent before may come out after.
  // Own requests still queued are given up too, so that the first access after the
  // reset goes at once.
  task automatic node_was_reset();
    foreign_lost += forward_expected.size();
    if (forward_expected.size() > LOSS_LIMIT) begin
      report_error($sformatf("%0d flits lost in a ring reset, more than the node holds", forward_expected.size()));
    end
    forward_expected.delete();
    for (int i = 0; i < 128; i++) begin
      if (accesses[i].busy && !accesses[i].finished) begin
        accesses[i].discarded = accesses[i].sent;
        accesses[i].finished  = 1'b1;
        accesses_lost++;
      end
    end
    for (int i = send_queue.size() - 1; i >= 0; i--) begin
      if (!send_queue[i][RESP] && send_queue[i][60:56] == 5'd0) begin
        send_queue.delete(i);
      end
    end
  endtask

endmodule
