// AXI4-Lite master of the testbench, clocked by the forwarded clocks.
module mlse_tb_axi (
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  int          tick,

  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT_EDGES = 4000;
  localparam int POWER_UP_EDGES = 8;       // clk_axi edges before the power-up reset has surely acted

  int errors;                              // protocol and time-out errors
  int epoch;                               // counts AXI resets; a reset abandons every transfer

  // LOOK BEFORE THE EDGE
  // The master drives at the first core falling edge after each rising edge of
  // clk_axi and looks at the bus at the core falling edge just before the next
  // one, so that no input changes near an edge of either clock. A handshake is
  // taken from that last look and counted at the clk_axi rising edge itself.
  bit look_aw;
  bit look_w;
  bit look_b;
  bit look_ar;
  bit look_r;
  logic [1:0]  look_bresp;
  logic [1:0]  look_rresp;
  logic [31:0] look_rdata;

  // HANDSHAKES AT THE EDGE
  int aw_count;
  int w_count;
  int ar_count;
  int aw_tick;
  int w_tick;
  int ar_tick;
  int writes_open;
  int b_count;
  int reads_open;
  int edges;

  typedef struct {
    logic [1:0]  resp;
    logic [31:0] data;
    int          tick;
  } response_t;

  response_t b_queue[$];
  response_t r_queue[$];

  initial begin
    awaddr = '0;
    awprot = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b1;
    araddr = '0;
    arprot = '0;
    arvalid = 1'b0;
    rready = 1'b1;
    errors = 0;
    epoch = 0;
    look_aw = 1'b0;
    look_w = 1'b0;
    look_b = 1'b0;
    look_ar = 1'b0;
    look_r = 1'b0;
    look_bresp = '0;
    look_rresp = '0;
    look_rdata = '0;
    aw_count = 0;
    w_count = 0;
    ar_count = 0;
    aw_tick = 0;
    w_tick = 0;
    ar_tick = 0;
    writes_open = 0;
    b_count = 0;
    reads_open = 0;
    edges = 0;
  end

  always @(negedge clk_core) begin
    if (!clk_axi) begin
      look_aw = awvalid && awready;
      look_w = wvalid && wready;
      look_b = bvalid && bready;
      look_ar = arvalid && arready;
      look_r = rvalid && rready;
      look_bresp = bresp;
      look_rresp = rresp;
      look_rdata = rdata;
    end
  end

  // AXI cycles since rst_axi_n rose; no request is offered before the eighth
  int  since_reset = 0;
  bit  trace = 1'b0;

  initial begin
    trace = $test$plusargs("axi_trace");
  end

  always @(posedge clk_axi) begin
    response_t response;
    edges++;
    if (rst_axi_n) begin
      since_reset++;
    end
    if (trace && (look_aw || look_w || look_b || look_ar || look_r)) begin
      $display("AXI %0.1f ns tick %0d: aw %0b w %0b b %0b/%0d ar %0b r %0b/%0d %08h (awaddr %03h araddr %03h)",
               $realtime, tick, look_aw, look_w, look_b, look_bresp, look_ar, look_r, look_rresp, look_rdata, awaddr,
               araddr);
    end
    if ((look_aw || look_w || look_ar) && !rst_axi_n) begin
      report_error($sformatf("handshake while rst_axi_n is low: aw %0b w %0b ar %0b", look_aw, look_w, look_ar));
    end
    if (look_aw) begin
      aw_count++;
      aw_tick = tick;
    end
    if (look_w) begin
      w_count++;
      w_tick = tick;
    end
    if (look_ar) begin
      ar_count++;
      ar_tick = tick;
      reads_open++;
    end
    writes_open = ((aw_count < w_count) ? aw_count : w_count) - b_count;

    // A response with nothing open in the first edges is the slave's state from before its reset.
    if (edges <= POWER_UP_EDGES) begin
      if (look_b && writes_open == 0) begin
        look_b = 1'b0;
      end
      if (look_r && reads_open == 0) begin
        look_r = 1'b0;
      end
    end
    if (look_b) begin
      b_count++;
      if (writes_open == 0) begin
        report_error($sformatf("write response (BRESP %0d) with no write open", look_bresp));
      end else begin
        writes_open--;
      end
      response.resp = look_bresp;
      response.data = '0;
      response.tick = tick;
      b_queue.push_back(response);
    end
    if (look_r) begin
      if (reads_open == 0) begin
        report_error($sformatf("read data 0x%08h with no read open", look_rdata));
      end else begin
        reads_open--;
      end
      response.resp = look_rresp;
      response.data = look_rdata;
      response.tick = tick;
      r_queue.push_back(response);
    end
    look_aw = 1'b0;
    look_w = 1'b0;
    look_b = 1'b0;
    look_ar = 1'b0;
    look_r = 1'b0;
  end

  // ABANDON ON RESET
  // The slave forgets every open transfer, so the master drops its requests at once.
  always @(negedge rst_axi_n) begin
    epoch++;
    since_reset = 0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    aw_count = (aw_count > w_count) ? aw_count : w_count;
    w_count = aw_count;
    b_count = aw_count;
    writes_open = 0;
    reads_open = 0;
    b_queue.delete();
    r_queue.delete();
    look_aw = 1'b0;
    look_w = 1'b0;
    look_b = 1'b0;
    look_ar = 1'b0;
    look_r = 1'b0;
  end

  function automatic void report_error(input string text);
    errors++;
    $display("ERROR %0.1f ns axi: %s", $realtime, text);
  endfunction

  // A drive point is the first core falling edge after a clk_axi rising edge.
  realtime drive_time = -1.0;

  task automatic drive_point();
    @(posedge clk_axi);
    @(negedge clk_core);
    drive_time = $realtime;
  endtask

  task automatic to_drive_point();
    if ($realtime != drive_time) begin
      drive_point();
    end
    while (!rst_axi_n || since_reset < 8) begin
      drive_point();
    end
  endtask

  // WRITE ADDRESS AND DATA
  // order 0 offers both together, 1 the address first, 2 the data first.
  task automatic start_write(input logic [11:0] address, input logic [31:0] data, input int order,
                             output int handshake_tick, output bit aborted);
    int aw_before;
    int w_before;
    int start_epoch;
    int waited;
    bit aw_done;
    bit w_done;
    aw_before = aw_count;
    w_before = w_count;
    start_epoch = epoch;
    aborted = 1'b0;
    handshake_tick = tick;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    to_drive_point();
    start_epoch = epoch;
    aw_before = aw_count;
    w_before = w_count;
    awaddr = address;
    awprot = 3'($urandom_range(7));
    wdata = data;
    wstrb = 4'($urandom_range(15));
    if (order != 2) begin
      awvalid = 1'b1;
    end
    if (order != 1) begin
      wvalid = 1'b1;
    end
    while (!(aw_done && w_done)) begin
      drive_point();
      if (epoch != start_epoch) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (!aw_done && aw_count != aw_before) begin
        aw_done = 1'b1;
        awvalid = 1'b0;
      end
      if (!w_done && w_count != w_before) begin
        w_done = 1'b1;
        wvalid = 1'b0;
      end
      if (aw_done && !w_done) begin
        wvalid = 1'b1;
      end
      if (w_done && !aw_done) begin
        awvalid = 1'b1;
      end
      waited++;
      if (waited > TIMEOUT_EDGES) begin
        report_error($sformatf("write of 0x%03h not accepted in %0d AXI cycles", address, TIMEOUT_EDGES));
        awvalid = 1'b0;
        wvalid = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
    handshake_tick = (aw_tick > w_tick) ? aw_tick : w_tick;
  endtask

  task automatic finish_write(output logic [1:0] resp, output int response_tick, output bit aborted);
    int start_epoch;
    int waited;
    response_t response;
    start_epoch = epoch;
    aborted = 1'b0;
    waited = 0;
    resp = 2'b11;
    response_tick = tick;
    while (b_queue.size() == 0) begin
      drive_point();
      if (epoch != start_epoch) begin
        aborted = 1'b1;
        return;
      end
      waited++;
      if (waited > TIMEOUT_EDGES) begin
        report_error($sformatf("no write response in %0d AXI cycles", TIMEOUT_EDGES));
        aborted = 1'b1;
        return;
      end
    end
    response = b_queue.pop_front();
    resp = response.resp;
    response_tick = response.tick;
  endtask

  task automatic do_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                         output int request_tick, output int response_tick, output bit aborted);
    int ar_before;
    int start_epoch;
    int waited;
    response_t response;
    ar_before = ar_count;
    start_epoch = epoch;
    waited = 0;
    data = '0;
    resp = 2'b11;
    aborted = 1'b1;
    request_tick = tick;
    response_tick = tick;
    to_drive_point();
    start_epoch = epoch;
    ar_before = ar_count;
    araddr = address;
    arprot = 3'($urandom_range(7));
    arvalid = 1'b1;
    while (ar_count == ar_before || r_queue.size() == 0) begin
      drive_point();
      if (epoch != start_epoch) begin
        arvalid = 1'b0;
        return;
      end
      if (ar_count != ar_before) begin
        arvalid = 1'b0;
      end
      waited++;
      if (waited > TIMEOUT_EDGES) begin
        report_error($sformatf("read of 0x%03h not answered in %0d AXI cycles", address, TIMEOUT_EDGES));
        arvalid = 1'b0;
        return;
      end
    end
    response = r_queue.pop_front();
    data = response.data;
    resp = response.resp;
    request_tick = ar_tick;
    response_tick = response.tick;
    aborted = 1'b0;
  endtask

  // HELD OVER A RESET
  // Raises a write and a read eight core cycles (four clk_axi cycles) into an AXI reset, when the slave
  // must already be in reset, and holds each until it is taken. Nothing may be taken before rst_axi_n
  // rises. The core clock is counted because clk_axi stops during the reset.
  task automatic offer_in_reset(input logic [11:0] write_address, input logic [31:0] data,
                                input logic [11:0] read_address, output logic [1:0] write_resp,
                                output logic [1:0] read_resp, output logic [31:0] read_data);
    int        aw_before;
    int        w_before;
    int        ar_before;
    int        waited;
    bit        aw_done;
    bit        w_done;
    bit        ar_done;
    response_t response;
    write_resp = 2'b11;
    read_resp = 2'b11;
    read_data = '0;
    wait (!rst_axi_n);
    repeat (9) begin
      @(negedge clk_core);
    end
    if (rst_axi_n) begin
      report_error("AXI reset too short to offer a transfer inside it");
      return;
    end
    aw_before = aw_count;
    w_before = w_count;
    ar_before = ar_count;
    awaddr = write_address;
    awprot = 3'($urandom_range(7));
    wdata = data;
    wstrb = 4'($urandom_range(15));
    araddr = read_address;
    arprot = 3'($urandom_range(7));
    awvalid = 1'b1;
    wvalid = 1'b1;
    arvalid = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    waited = 0;
    while (!(aw_done && w_done && ar_done && b_queue.size() > 0 && r_queue.size() > 0)) begin
      drive_point();
      if (!aw_done && aw_count != aw_before) begin
        aw_done = 1'b1;
        awvalid = 1'b0;
      end
      if (!w_done && w_count != w_before) begin
        w_done = 1'b1;
        wvalid = 1'b0;
      end
      if (!ar_done && ar_count != ar_before) begin
        ar_done = 1'b1;
        arvalid = 1'b0;
      end
      waited++;
      if (waited > TIMEOUT_EDGES) begin
        report_error($sformatf("transfers held over an AXI reset not completed in %0d AXI cycles (aw %0b w %0b ar %0b)",
                               TIMEOUT_EDGES, aw_done, w_done, ar_done));
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        return;
      end
    end
    response = b_queue.pop_front();
    write_resp = response.resp;
    response = r_queue.pop_front();
    read_resp = response.resp;
    read_data = response.data;
  endtask

  // COMMANDS
  // The test queues commands, and one process carries them out in order.
  // A pair offers its second write `spacing` AXI cycles after the first is taken.
  localparam int COMMAND_READ = 0;
  localparam int COMMAND_WRITE = 1;
  localparam int COMMAND_PAIR = 2;
  localparam int SLOTS = 64;

  typedef struct {
    int          kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [11:0] second_address;
    logic [31:0] second_data;
    int          spacing;
    int          order;
  } command_t;

  command_t    commands[$];
  int          submitted = 0;
  int          taken_id = -1;               // last command whose (first) write was taken
  int          second_taken_id = -1;
  int          done_id = -1;
  logic [1:0]  result_resp [SLOTS];
  logic [1:0]  result_second_resp [SLOTS];
  logic [31:0] result_data [SLOTS];
  int          result_request_tick [SLOTS];
  int          result_second_tick [SLOTS];
  int          result_response_tick [SLOTS];
  int          result_second_response_tick [SLOTS];
  bit          result_aborted [SLOTS];

  initial begin
    command_t command;
    int       id;
    int       slot;
    bit       aborted;
    bit       second_aborted;
    id = 0;
    forever begin
      while (commands.size() == 0) begin
        @(negedge clk_core);
      end
      command = commands.pop_front();
      slot = id % SLOTS;
      result_resp[slot] = 2'b11;
      result_second_resp[slot] = 2'b11;
      result_data[slot] = '0;
      result_aborted[slot] = 1'b0;
      if (command.kind == COMMAND_READ) begin
        do_read(command.address, result_data[slot], result_resp[slot], result_request_tick[slot],
                result_response_tick[slot], aborted);
      end else begin
        start_write(command.address, command.data, command.order, result_request_tick[slot], aborted);
        result_aborted[slot] = aborted;
        taken_id = id;
        if (!aborted && command.kind == COMMAND_PAIR) begin
          repeat (command.spacing - 1) begin
            drive_point();
          end
          start_write(command.second_address, command.second_data, 0, result_second_tick[slot], second_aborted);
          second_taken_id = id;
          aborted = aborted || second_aborted;
        end
        if (!aborted) begin
          finish_write(result_resp[slot], result_response_tick[slot], aborted);
        end
        if (!aborted && command.kind == COMMAND_PAIR) begin
          finish_write(result_second_resp[slot], result_second_response_tick[slot], aborted);
        end
      end
      result_aborted[slot] = aborted;
      done_id = id;
      id++;
    end
  end

  function automatic int submit(input int kind, input logic [11:0] address, input logic [31:0] data,
                                input int order = 0, input logic [11:0] second_address = '0,
                                input logic [31:0] second_data = '0, input int spacing = 1);
    command_t command;
    command.kind = kind;
    command.address = address;
    command.data = data;
    command.second_address = second_address;
    command.second_data = second_data;
    command.spacing = spacing;
    command.order = order;
    commands.push_back(command);
    submitted++;
    return submitted - 1;
  endfunction

  task automatic wait_taken(input int id);
    while (taken_id < id && done_id < id) begin
      @(negedge clk_core);
    end
  endtask

  task automatic wait_second_taken(input int id);
    while (second_taken_id < id && done_id < id) begin
      @(negedge clk_core);
    end
  endtask

  task automatic wait_done(input int id);
    while (done_id < id) begin
      @(negedge clk_core);
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp);
    int id;
    id = submit(COMMAND_WRITE, address, data, int'($urandom_range(2)));
    wait_done(id);
    resp = result_aborted[id % SLOTS] ? 2'b11 : result_resp[id % SLOTS];
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    int id;
    id = submit(COMMAND_READ, address, '0);
    wait_done(id);
    data = result_data[id % SLOTS];
    resp = result_aborted[id % SLOTS] ? 2'b11 : result_resp[id % SLOTS];
    last_request_tick = result_request_tick[id % SLOTS];
  endtask

  int last_request_tick = 0;

endmodule
