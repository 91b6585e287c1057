// ----------------------------------------------------------------------------
// ring_bfm.sv : register ring driver and pass-through monitor
// ----------------------------------------------------------------------------

module ring_bfm #(
  parameter logic [7:0] NODE_ADDRESS = 8'h5A
) (
  input  logic        ring_clk,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic        ring_in_sop,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_sop,
  input  logic [31:0] ring_out_data
);

  // --------------------------------------------------------------------------
  // Packet fields
  // --------------------------------------------------------------------------

  localparam logic [1:0]  STATUS_REQUEST  = 2'b00;
  localparam logic [1:0]  STATUS_ACCEPTED = 2'b01;
  localparam logic [1:0]  STATUS_BUSY     = 2'b10;
  localparam logic [1:0]  STATUS_LOST     = 2'b11;
  localparam logic [15:0] ADDRESS_RESULT  = 16'hFFFF;
  localparam logic [15:0] ADDRESS_NODE    = 16'hFFFE;
  localparam int          LATENCY         = 2;
  localparam int          HISTORY         = 64;
  localparam int          POLL_LIMIT      = 64;

  // A ring word as {valid, sop, data}
  typedef logic [33:0] word_t;

  function automatic logic [31:0] header(input logic [7:0] node, input logic write,
                                         input logic [1:0] status, input logic [15:0] address);
    return {node, write, status, 5'd0, address};
  endfunction

  function automatic logic is_local(input logic [15:0] address);
    return (address == ADDRESS_RESULT) || (address == ADDRESS_NODE);
  endfunction

  function automatic logic is_request(input word_t word);
    return word[33] && word[32] && (word[31:24] == NODE_ADDRESS) &&
           (word[22:21] == STATUS_REQUEST);
  endfunction

  initial begin
    ring_in_valid = 1'b0;
    ring_in_sop   = 1'b0;
    ring_in_data  = 32'd0;
  end

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  // The node runs on scan_clk in shift mode, so the bench follows the same root.
  logic clock;
  assign clock = test_mode ? scan_clk : ring_clk;

  // --------------------------------------------------------------------------
  // Monitor and pass-through check
  // --------------------------------------------------------------------------

  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned words_checked = 0;
  int unsigned reset_age = 1000;
  int unsigned reset_low = 0;
  bit          reset_seen = 1'b0;
  bit          check_enable = 1'b1;
  word_t       history_in  [HISTORY];
  word_t       history_out [HISTORY];

  function automatic word_t in_at(input int unsigned index);
    return history_in[index % HISTORY];
  endfunction

  function automatic word_t out_at(input int unsigned index);
    return history_out[index % HISTORY];
  endfunction

  function automatic void report(input string text);
    errors++;
    $display("ERROR: %0t ring: %s", $time, text);
  endfunction

  // Compare a passing word with the one that entered LATENCY cycles earlier
  function automatic bit word_matches(input word_t sent, input word_t seen,
                                      input word_t sent_before, input word_t seen_before);
    if (!sent[33])
      return !seen[33];
    if (!seen[33] || (seen[32] != sent[32]))
      return 1'b0;

    // Only a request to this node gets a new status
    if (sent[32]) begin
      if (is_request(sent))
        return ({seen[31:23], seen[20:0]} == {sent[31:23], sent[20:0]}) &&
               ((seen[22:21] == STATUS_ACCEPTED) || (seen[22:21] == STATUS_BUSY));
      return seen[31:0] == sent[31:0];
    end

    // Data word of a node-local read carries the register
    if (is_request(sent_before) && !sent_before[23] && is_local(sent_before[15:0]) &&
        seen_before[33])
      return 1'b1;
    return seen[31:0] == sent[31:0];
  endfunction

  always @(posedge clock) begin
    word_t sent;
    word_t seen;
    bit    word_ok;
    history_in[cycle % HISTORY]  = {ring_in_valid, ring_in_sop, ring_in_data};
    history_out[cycle % HISTORY] = {ring_out_valid, ring_out_sop, ring_out_data};

    // Reset window seen from the raw pin
    if (!ring_rst_n && !test_mode) begin
      reset_age = 0;
      reset_low++;
    end
    else begin
      reset_low = 0;
      if (reset_age < 1000)
        reset_age++;
    end

    // Outputs are judged once a reset has acted. Near a reset edge a word may be
    // dropped, and five cycles into it every word is.
    if (reset_low >= 5)
      reset_seen = 1'b1;
    if (check_enable && reset_seen && (cycle > LATENCY + 1)) begin
      sent    = in_at(cycle - LATENCY);
      seen    = out_at(cycle);
      word_ok = word_matches(sent, seen, in_at(cycle - LATENCY - 1), out_at(cycle - 1));
      if ((reset_low >= 5) && ring_out_valid)
        report($sformatf("ring_out_valid while the node is in reset (word %h)", seen));
      else if (reset_age < 8) begin
        if (ring_out_valid && !word_ok)
          report($sformatf("word near reset: sent %h, seen %h", sent, seen));
      end
      else if (!word_ok)
        report($sformatf("pass-through: sent %h, seen %h", sent, seen));
      words_checked++;
    end
    cycle = cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Access engine
  // --------------------------------------------------------------------------

  // One process performs every ring operation. The simulator inlines each task
  // at every call site, so callers only post a request here and wait.
  typedef enum int {
    OPERATION_WORDS,
    OPERATION_ACCESS,
    OPERATION_READ_RESULT,
    OPERATION_READ_REG,
    OPERATION_WAIT_READY,
    OPERATION_IDLE
  } operation_t;

  bit          request_pending = 1'b0;
  bit          request_lock = 1'b0;
  operation_t  request_operation;
  int          request_count;
  word_t       request_words [16];
  bit          request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  word_t       answer_words [16];
  logic [1:0]  answer_status;
  logic [31:0] answer_data;
  bit          answer_ready;

  function automatic logic [1:0] status_of(input word_t seen_head);
    if (!seen_head[33] || !seen_head[32])
      return STATUS_LOST;
    return seen_head[22:21];
  endfunction

  // Drive count words on consecutive cycles and collect what passes LATENCY cycles later
  task automatic engine_words(input int count);
    int unsigned first;
    @(negedge clock);
    first = cycle;
    for (int i = 0; i < count; i++) begin
      {ring_in_valid, ring_in_sop, ring_in_data} = request_words[i];
      @(negedge clock);
    end
    ring_in_valid = 1'b0;
    ring_in_sop   = 1'b0;
    ring_in_data  = 32'd0;
    while (cycle < first + count + LATENCY)
      @(negedge clock);
    for (int i = 0; i < 16; i++)
      answer_words[i] = (i < count) ? out_at(first + i + LATENCY) : '0;
  endtask

  // One packet; a packet dropped by a node in reset comes back as STATUS_LOST
  task automatic engine_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    request_words    = '{default: '0};
    request_words[0] = {2'b11, header(NODE_ADDRESS, write, STATUS_REQUEST, address)};
    request_words[1] = {2'b10, data};
    engine_words(2);
    answer_status = status_of(answer_words[0]);
    answer_data   = answer_words[1][31:0];
  endtask

  // Reads of one node-local register back to back, at most POLL_LIMIT. Each answer is
  // judged while the next read is already on the ring, and the polling stops at the
  // first RESULT accepted, or at the first NODE_STATUS with nothing outstanding and the
  // link open.
  task automatic engine_poll(input logic [15:0] address);
    int unsigned first;
    int          sent;
    bit          done;
    word_t       head;
    word_t       data;

    done = 1'b0;
    sent = 0;
    answer_status = STATUS_BUSY;
    answer_data = 32'd0;
    answer_ready = 1'b0;
    @(negedge clock);
    first = cycle;
    while (!done && (sent < 2 * POLL_LIMIT)) begin
      if (sent % 2 == 0)
        {ring_in_valid, ring_in_sop, ring_in_data} =
            {2'b11, header(NODE_ADDRESS, 1'b0, STATUS_REQUEST, address)};
      else
        {ring_in_valid, ring_in_sop, ring_in_data} = {2'b10, 32'd0};
      @(negedge clock);
      sent++;
      if ((sent % 2 == 0) && (sent >= 4)) begin
        head = out_at(first + sent - 4 + LATENCY);
        data = out_at(first + sent - 3 + LATENCY);
        answer_status = status_of(head);
        answer_data = data[31:0];
        if (address == ADDRESS_NODE)
          done = (answer_status == STATUS_ACCEPTED) && (answer_data[1:0] == 2'b00);
        else
          done = (answer_status == STATUS_ACCEPTED);
      end
    end
    ring_in_valid = 1'b0;
    ring_in_sop   = 1'b0;
    ring_in_data  = 32'd0;
    answer_ready = done;
  endtask

  // Poll RESULT until the outstanding core access has completed
  task automatic engine_read_result();
    engine_poll(ADDRESS_RESULT);
    if (answer_status != STATUS_ACCEPTED) begin
      answer_status = STATUS_LOST;
      report("RESULT still busy after the poll limit");
    end
  endtask

  initial forever begin
    wait (request_pending);
    case (request_operation)
      OPERATION_WORDS:
        engine_words(request_count);
      OPERATION_ACCESS:
        engine_access(request_write, request_address, request_data);
      OPERATION_READ_RESULT:
        engine_read_result();
      OPERATION_READ_REG: begin
        engine_access(1'b0, request_address, 32'd0);
        if (!is_local(request_address) && (answer_status == STATUS_ACCEPTED))
          engine_read_result();
      end
      OPERATION_WAIT_READY:
        engine_poll(ADDRESS_NODE);
      default:
        repeat (request_count) @(negedge clock);
    endcase
    request_pending = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  task automatic claim();
    while (request_lock)
      @(negedge clock);
    request_lock = 1'b1;
  endtask

  task automatic perform(input operation_t operation);
    request_operation = operation;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic idle(input int count);
    claim();
    request_count = count;
    perform(OPERATION_IDLE);
    request_lock = 1'b0;
  endtask

  // count words (at most 16) {valid, sop, data} on consecutive cycles
  task automatic send_words(input int count, input logic [33:0] words [16],
                            output logic [33:0] seen [16]);
    claim();
    request_count = count;
    request_words = words;
    perform(OPERATION_WORDS);
    seen = answer_words;
    request_lock = 1'b0;
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] data_out);
    claim();
    request_write = write;
    request_address = address;
    request_data = data;
    perform(OPERATION_ACCESS);
    status = answer_status;
    data_out = answer_data;
    request_lock = 1'b0;
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data,
                           output logic [1:0] status);
    claim();
    request_write = 1'b1;
    request_address = address;
    request_data = data;
    perform(OPERATION_ACCESS);
    status = answer_status;
    request_lock = 1'b0;
  endtask

  task automatic read_once(input logic [15:0] address, output logic [1:0] status,
                           output logic [31:0] data);
    claim();
    request_write = 1'b0;
    request_address = address;
    request_data = 32'd0;
    perform(OPERATION_ACCESS);
    status = answer_status;
    data = answer_data;
    request_lock = 1'b0;
  endtask

  task automatic read_result(output logic [1:0] status, output logic [31:0] data);
    claim();
    perform(OPERATION_READ_RESULT);
    status = answer_status;
    data = answer_data;
    request_lock = 1'b0;
  endtask

  // Core addresses are followed by RESULT polls
  task automatic read_reg(input logic [15:0] address, output logic [1:0] status,
                          output logic [31:0] data);
    claim();
    request_address = address;
    perform(OPERATION_READ_REG);
    status = answer_status;
    data = answer_data;
    request_lock = 1'b0;
  endtask

  // No access outstanding and the core side ready
  task automatic wait_ready(output bit ready);
    claim();
    perform(OPERATION_WAIT_READY);
    ready = answer_ready;
    request_lock = 1'b0;
  endtask

endmodule
