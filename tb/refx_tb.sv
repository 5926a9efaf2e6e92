`timescale 1ns / 100fs

module refx_tb;

  import refx_model_pkg::*;

  // clocks and resets
  real period_ns;
  real fab_half_ns;
  real fab_phase_ns;
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  // core ports
  logic cp_req_valid [4];
  logic [47:0] cp_req_data [4];
  wire cp_req_ready [4];
  wire cp_ret_valid [4];
  wire [3:0] cp_ret_tag [4];
  wire [4:0] cp_ret_index [4];
  wire cp_ret_last [4];
  wire [255:0] cp_ret_data [4];
  logic cp_wr_valid [4];
  wire cp_wr_ready [4];
  logic cp_wr_mark [4];
  logic [31:0] cp_wr_addr [4];
  logic [255:0] cp_wr_data [4];
  wire cp_job_valid [4];
  logic cp_job_ready [4];
  wire [63:0] cp_job_data [4];

  // configuration
  logic cfg_valid;
  wire cfg_ready;
  logic [127:0] cfg_data;
  logic [15:0] cfg_keep;
  logic cfg_last;
  wire cfg_sts_valid;
  logic cfg_sts_ready;
  wire [63:0] cfg_sts_data;

  // memory
  wire axi_arvalid;
  logic axi_arready;
  wire [3:0] axi_arid;
  wire [31:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  logic axi_rvalid;
  wire axi_rready;
  logic [3:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  refx dut (
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .core_rst_n     (core_rst_n),
    .fab_rst_n      (fab_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cp0_req_valid  (cp_req_valid[0]),
    .cp0_req_ready  (cp_req_ready[0]),
    .cp0_req_data   (cp_req_data[0]),
    .cp0_ret_valid  (cp_ret_valid[0]),
    .cp0_ret_tag    (cp_ret_tag[0]),
    .cp0_ret_index  (cp_ret_index[0]),
    .cp0_ret_last   (cp_ret_last[0]),
    .cp0_ret_data   (cp_ret_data[0]),
    .cp0_wr_valid   (cp_wr_valid[0]),
    .cp0_wr_ready   (cp_wr_ready[0]),
    .cp0_wr_mark    (cp_wr_mark[0]),
    .cp0_wr_addr    (cp_wr_addr[0]),
    .cp0_wr_data    (cp_wr_data[0]),
    .cp0_job_valid  (cp_job_valid[0]),
    .cp0_job_ready  (cp_job_ready[0]),
    .cp0_job_data   (cp_job_data[0]),
    .cp1_req_valid  (cp_req_valid[1]),
    .cp1_req_ready  (cp_req_ready[1]),
    .cp1_req_data   (cp_req_data[1]),
    .cp1_ret_valid  (cp_ret_valid[1]),
    .cp1_ret_tag    (cp_ret_tag[1]),
    .cp1_ret_index  (cp_ret_index[1]),
    .cp1_ret_last   (cp_ret_last[1]),
    .cp1_ret_data   (cp_ret_data[1]),
    .cp1_wr_valid   (cp_wr_valid[1]),
    .cp1_wr_ready   (cp_wr_ready[1]),
    .cp1_wr_mark    (cp_wr_mark[1]),
    .cp1_wr_addr    (cp_wr_addr[1]),
    .cp1_wr_data    (cp_wr_data[1]),
    .cp1_job_valid  (cp_job_valid[1]),
    .cp1_job_ready  (cp_job_ready[1]),
    .cp1_job_data   (cp_job_data[1]),
    .cp2_req_valid  (cp_req_valid[2]),
    .cp2_req_ready  (cp_req_ready[2]),
    .cp2_req_data   (cp_req_data[2]),
    .cp2_ret_valid  (cp_ret_valid[2]),
    .cp2_ret_tag    (cp_ret_tag[2]),
    .cp2_ret_index  (cp_ret_index[2]),
    .cp2_ret_last   (cp_ret_last[2]),
    .cp2_ret_data   (cp_ret_data[2]),
    .cp2_wr_valid   (cp_wr_valid[2]),
    .cp2_wr_ready   (cp_wr_ready[2]),
    .cp2_wr_mark    (cp_wr_mark[2]),
    .cp2_wr_addr    (cp_wr_addr[2]),
    .cp2_wr_data    (cp_wr_data[2]),
    .cp2_job_valid  (cp_job_valid[2]),
    .cp2_job_ready  (cp_job_ready[2]),
    .cp2_job_data   (cp_job_data[2]),
    .cp3_req_valid  (cp_req_valid[3]),
    .cp3_req_ready  (cp_req_ready[3]),
    .cp3_req_data   (cp_req_data[3]),
    .cp3_ret_valid  (cp_ret_valid[3]),
    .cp3_ret_tag    (cp_ret_tag[3]),
    .cp3_ret_index  (cp_ret_index[3]),
    .cp3_ret_last   (cp_ret_last[3]),
    .cp3_ret_data   (cp_ret_data[3]),
    .cp3_wr_valid   (cp_wr_valid[3]),
    .cp3_wr_ready   (cp_wr_ready[3]),
    .cp3_wr_mark    (cp_wr_mark[3]),
    .cp3_wr_addr    (cp_wr_addr[3]),
    .cp3_wr_data    (cp_wr_data[3]),
    .cp3_job_valid  (cp_job_valid[3]),
    .cp3_job_ready  (cp_job_ready[3]),
    .cp3_job_data   (cp_job_data[3]),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_data       (cfg_data),
    .cfg_keep       (cfg_keep),
    .cfg_last       (cfg_last),
    .cfg_sts_valid  (cfg_sts_valid),
    .cfg_sts_ready  (cfg_sts_ready),
    .cfg_sts_data   (cfg_sts_data),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast)
  );

  // loops with constant bounds are unrolled by Verilator into every inlined
  // task, and the C++ then takes far too long to compile, so bounds are variables
  int port_count = 4;
  int tag_count = 16;
  int slot_count = 16;
  int wait_depth = 8;

  // run settings
  string test_name;
  int first;
  int seed;
  bit stepping_b0;
  refx_model model;
  longint core_cycle;
  longint fab_cycle;
  int errors;
  bit checks_on;

  // random numbers
  longint unsigned random_state;

  // clocks
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever
      #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // a fabric period of 1.252 ns drifts against the core clock, and the
  // half-picosecond phase keeps fabric edges off every reset edge that
  // the bench places
  initial begin
    int phase_seed;
    int fab_period_ps;
    real fab_period_ns;
    fab_clk = 1'b0;
    if (!$value$plusargs("fab_period_ns=%f", fab_period_ns))
      fab_period_ns = 1.252;
    fab_half_ns = fab_period_ns / 2.0;
    fab_period_ps = $rtoi(fab_period_ns * 1000.0 + 0.5);
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    fab_phase_ns = ((phase_seed * 7919) % fab_period_ps) / 1000.0 + 0.0005;
    #(fab_phase_ns);
    forever
      #(fab_half_ns) fab_clk = ~fab_clk;
  end

  // bench copies of the reset synchronizers
  logic [2:0] core_sync;
  logic [2:0] fab_sync;
  wire core_in_reset = ~core_sync[2];
  wire fab_in_reset = ~fab_sync[2];

  always @(posedge core_clk)
    core_sync <= {core_sync[1:0], core_rst_n};

  always @(posedge fab_clk)
    fab_sync <= {fab_sync[1:0], fab_rst_n};

  // memory image
  bit [255:0] memory [bit [26:0]];
  longint unsigned memory_salt;

  // agent settings
  int request_gap_percent;
  int write_gap_percent;
  int write_period;
  int write_tokens [4];
  int job_ready_percent [4];
  int cfg_gap_percent;
  int sts_ready_percent;
  int memory_latency_min;
  int memory_latency_max;
  int memory_gap_percent;
  int arready_percent;
  int memory_error_percent;
  bit [1:0] memory_error_beats;
  bit memory_hold;
  bit memory_hold_beat1;
  int memory_hold_id;
  bit memory_beat0_first;
  bit memory_paced;
  bit beat1_release;
  bit core_flush;
  bit lone_writes_allowed;
  // with a write period, a pair waits for two tokens and its odd line is valid from the cycle after the even line's
  // transfer, as the pair rule asks
  bit pairs_together;
  int status_entries [$];

  // agent queues
  bit [47:0] request_queue [4][$];
  bit [288:0] write_queue [4][$];
  bit [144:0] cfg_queue [$];
  bit tag_busy [4][16];

  // scoreboard state
  read_request outstanding [4][16];
  bit requested_pairs [bit [25:0]];
  int ar_by_pair [bit [25:0]];
  int ar_total;
  longint returned_lines;
  longint written_lines;
  longint accepted_requests [4];
  longint completed_requests;
  longint slowest_read [4];
  longint widest_spread [4];
  int last_latency;
  bit [7:0] cfg_bytes [$];
  bit [288:0] previous_write [4];
  bit previous_write_open [4];
  longint even_taken_cycle [4];
  longint late_odd_lines;
  bit lone_pairs [bit [31:0]];
  int marks_sent [16];
  longint description_cycles [16][$];
  bit core_reset_seen;
  bit job_held [4];
  bit [63:0] job_held_data [4];
  bit sts_held;
  bit [63:0] sts_held_data;

  // memory model state
  class memory_read;
    int id;
    bit [31:0] address;
    int beat;
    longint ready_cycle;
    bit [1:0] error_beats;
  endclass

  memory_read memory_reads [$];
  bit ar_busy [16];
  bit ar_held;
  bit [48:0] ar_held_payload;

  // agents, scoreboards and stimulus builders
  class bench_tools;

    function int unsigned random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    function int random_range(int low, int high);
      int unsigned span;
      span = high - low + 1;
      return low + int'(random32() % span);
    endfunction

    function bit chance(int percent);
      return int'(random32() % 100) < percent;
    endfunction

    function bit [255:0] random_line();
      bit [255:0] line;
      for (int i = 0; i < 8; i++)
        line[32 * i +: 32] = random32();
      return line;
    endfunction

    function void fail(string what);
      errors++;
      if (errors <= 10)
        $display("ERROR core cycle %0d (%0t): %s", core_cycle, $realtime, what);
      if (errors == 10) begin
        $display("BENCH FAIL");
        $fatal(1, "too many errors");
      end
    endfunction

    function real minimum_reset_ns();
      real slower;
      slower = (period_ns > 2.0 * fab_half_ns) ? period_ns : 2.0 * fab_half_ns;
      return 16.0 * slower;
    endfunction

    function bit [255:0] memory_line(bit [31:0] address);
      bit [255:0] line;
      longint unsigned hash;
      if (memory.exists(address[31:5]))
        return memory[address[31:5]];
      hash = {32'b0, address[31:5], 5'b0} ^ memory_salt;
      for (int i = 0; i < 4; i++) begin
        hash = hash + 64'h9e3779b97f4a7c15;
        hash = (hash ^ (hash >> 30)) * 64'hbf58476d1ce4e5b9;
        hash = (hash ^ (hash >> 27)) * 64'h94d049bb133111eb;
        hash = hash ^ (hash >> 31);
        line[64 * i +: 64] = hash;
      end
      return line;
    endfunction

    function bit [47:0] request_word(int slot, int plane, int x, int y, int width, int height);
      bit [47:0] word = 0;
      word[9:0] = x;
      word[20:10] = y;
      word[22:21] = plane;
      word[26:23] = slot;
      word[28:27] = width - 1;
      word[31:29] = height - 1;
      return word;
    endfunction

    function void read(int port, int slot, int plane, int x, int y, int width, int height);
      request_queue[port].push_back(request_word(slot, plane, x, y, width, height));
    endfunction

    function void update_gates();
      for (int p = 0; p < port_count; p++)
        for (int t = 0; t < tag_count; t++)
          if (outstanding[p][t] != null && !outstanding[p][t].gate_open)
            open_gate(outstanding[p][t]);
    endfunction

    // the block reads the slot table when the gate lets a request through,
    // so the line addresses are taken at that moment
    function void open_gate(read_request request);
      if (!model.may_proceed(request.slot, request.plane, request.y, request.height - 1))
        return;
      request.gate_open = 1;
      for (int r = 0; r < request.height; r++)
        for (int c = 0; c < request.width; c++) begin
          request.address[r * request.width + c] = model.line_address(request.slot, request.plane, request.x + c, request.y + r);
          requested_pairs[request.address[r * request.width + c][31:6]] = 1;
        end
    endfunction

    function string held_owner(bit [31:0] address);
      read_request request;
      for (int p = 0; p < port_count; p++)
        for (int t = 0; t < tag_count; t++) begin
          request = outstanding[p][t];
          if (request != null && !request.gate_open)
            for (int r = 0; r < request.height; r++)
              for (int c = 0; c < request.width; c++)
                if (model.line_address(request.slot, request.plane, request.x + c, request.y + r) >> 6 == address >> 6)
                  return $sformatf(" (it is a line of port %0d tag %0d, slot %0d rows done %0d, still held by the gate)",
                                   p, t, request.slot, model.rows_done[request.slot]);
        end
      return "";
    endfunction

    function void accept_request(int port, bit [47:0] word);
      read_request request;
      int tag;
      tag = word[35:32];
      if (word[47:36] != 0)
        fail($sformatf("port %0d: bench sent reserved request bits", port));
      if (outstanding[port][tag] != null)
        fail($sformatf("port %0d: bench reused tag %0d early", port, tag));
      request = new();
      request.port = port;
      request.tag = tag;
      request.x = word[9:0];
      request.y = word[20:10];
      request.plane = word[22:21];
      request.slot = word[26:23];
      request.width = word[28:27] + 1;
      request.height = word[31:29] + 1;
      request.lines = request.width * request.height;
      request.returned = 0;
      request.count = 0;
      request.accept_cycle = core_cycle;
      request.gate_open = 0;
      request.data_unchecked = 0;
      open_gate(request);
      outstanding[port][tag] = request;
      accepted_requests[port]++;
    endfunction

    function void check_return(int port, int tag, int index, bit last, bit [255:0] data);
      read_request request;
      bit [255:0] expected;
      request = outstanding[port][tag];
      if (request == null) begin
        fail($sformatf("port %0d: line index %0d returned with tag %0d, which has no request", port, index, tag));
        return;
      end
      if (index >= request.lines) begin
        fail($sformatf("port %0d tag %0d: index %0d beyond the %0d lines of the block", port, tag, index, request.lines));
        return;
      end
      if (request.returned[index]) begin
        fail($sformatf("port %0d tag %0d: line %0d returned twice", port, tag, index));
        return;
      end
      if (!request.gate_open) begin
        fail($sformatf("port %0d tag %0d: line %0d of slot %0d y %0d returned before the mark that releases it",
                       port, tag, index, request.slot, request.y));
        return;
      end
      expected = memory_line(request.address[index]);
      if (data !== expected && !request.data_unchecked)
        fail($sformatf("port %0d tag %0d: line %0d (slot %0d plane %0d x %0d y %0d, address %h) data %h, expected %h",
                       port, tag, index, request.slot, request.plane, request.x + index % request.width,
                       request.y + index / request.width, request.address[index], data, expected));
      if (request.count == 0) begin
        last_latency = core_cycle - request.accept_cycle;
        request.first_line_cycle = core_cycle;
      end
      request.returned[index] = 1;
      request.count++;
      returned_lines++;
      if (last !== (request.count == request.lines))
        fail($sformatf("port %0d tag %0d: last is %0d on line %0d of %0d", port, tag, last, request.count, request.lines));
      if (request.count == request.lines) begin
        outstanding[port][tag] = null;
        tag_busy[port][tag] = 0;
        completed_requests++;
        if (core_cycle - request.accept_cycle > slowest_read[port])
          slowest_read[port] = core_cycle - request.accept_cycle;
        if (core_cycle - request.first_line_cycle > widest_spread[port])
          widest_spread[port] = core_cycle - request.first_line_cycle;
      end
    endfunction

    function bit [31:0] write_address(int slot, int plane, int x, int y);
      bit [31:0] address = 0;
      address[9:0] = x;
      address[20:10] = y;
      address[22:21] = plane;
      address[26:23] = slot;
      return address;
    endfunction

    function void write_line(int port, int slot, int plane, int x, int y);
      bit [255:0] line;
      line = random_line();
      memory[model.line_address(slot, plane, x, y) >> 5] = line;
      write_queue[port].push_back({1'b0, write_address(slot, plane, x, y), line});
    endfunction

    function void write_pair(int port, int slot, int plane, int x, int y);
      write_line(port, slot, plane, x & ~1, y);
      write_line(port, slot, plane, x | 1, y);
    endfunction

    function void write_region(int slot, int plane, int x0, int x1, int y0, int y1);
      int port = 0;
      for (int y = y0; y <= y1; y++)
        for (int x = x0 & ~1; x <= x1; x += 2) begin
          write_pair(port, slot, plane, x, y);
          port = (port + 1) % 4;
        end
    endfunction

    function void mark(int port, int slot, int rows);
      bit [31:0] address = 0;
      address[6:0] = rows;
      address[26:23] = slot;
      write_queue[port].push_back({1'b1, address, 256'b0});
    endfunction

    function string pair_name(bit [31:0] address);
      return $sformatf("slot %0d plane %0d x %0d y %0d", address[26:23], address[22:21], address[9:0], address[20:10]);
    endfunction

    function void take_write(int port, bit is_mark, bit [31:0] address);
      int slot;
      int plane;
      int y;
      bit [31:0] partner;
      slot = address[26:23];
      if (address[31:27] != 0)
        fail($sformatf("port %0d: bench sent reserved write bits", port));
      if (is_mark) begin
        if (address[22:7] != 0)
          fail($sformatf("port %0d: bench sent reserved mark bits", port));
        if (previous_write_open[port] && !lone_writes_allowed)
          fail($sformatf("port %0d: bench broke the pair rule before a mark (%s)", port, pair_name(previous_write[port][287:256])));
        previous_write_open[port] = 0;
        if (address[6:0] > marks_sent[slot])
          marks_sent[slot] = address[6:0];
        model.mark(slot, address[6:0]);
        update_gates();
        return;
      end
      plane = address[22:21];
      y = address[20:10];
      if (model.ctb_row(plane, y) < marks_sent[slot])
        fail($sformatf("port %0d: bench wrote %s after its rows were marked", port, pair_name(address)));
      written_lines++;
      partner = address ^ 32'h1;
      if (previous_write_open[port]) begin
        if (partner == previous_write[port][287:256] && address[0]) begin
          previous_write_open[port] = 0;
          return;
        end
        if (!lone_writes_allowed)
          fail($sformatf("port %0d: bench broke the pair rule after %s", port, pair_name(previous_write[port][287:256])));
        lone_pairs[previous_write[port][287:256] & ~32'h1] = 1;
        previous_write_open[port] = 0;
      end
      if (!address[0]) begin
        previous_write[port] = {1'b0, address, 256'b0};
        previous_write_open[port] = 1;
        even_taken_cycle[port] = core_cycle;
      end else begin
        if (!lone_writes_allowed)
          fail($sformatf("port %0d: bench sent odd line %s without its partner first", port, pair_name(address)));
        if (lone_pairs.exists(address & ~32'h1))
          fail($sformatf("port %0d: bench sent both lines of %s apart", port, pair_name(address)));
        lone_pairs[address & ~32'h1] = 1;
      end
    endfunction

    function void send_packet(bit [7:0] bytes [$]);
      int beats;
      bit [127:0] data;
      bit [15:0] keep;
      beats = (bytes.size() + 15) / 16;
      for (int b = 0; b < beats; b++) begin
        data = 0;
        keep = 0;
        for (int k = 0; k < 16; k++)
          if (16 * b + k < bytes.size()) begin
            data[8 * k +: 8] = bytes[16 * b + k];
            keep[k] = 1;
          end
        cfg_queue.push_back({b == beats - 1, keep, data});
      end
    endfunction

    function void header(ref bit [7:0] bytes [$], input bit [7:0] kind);
      bytes.push_back(kind);
      for (int k = 1; k < 6; k++)
        bytes.push_back(random32());
    endfunction

    function bit [31:0] picture_base(int slot, int plane, int variant);
      return 32'h1000_0000 + slot * 32'h0080_0000 + variant * 32'h0040_0000 + plane * 32'h0010_0000
             + (random_range(0, 15) << 6) + random_range(0, 63);
    endfunction

    function int picture_stride(int plane);
      return (plane == 0) ? 40 : (plane == 1) ? 20 : 24;
    endfunction

    function void describe(int slot, int view, int height, bit [15:0] references, int variant = 0);
      bit [7:0] bytes [$];
      bit [7:0] listed [$];
      bit [31:0] base;
      int stride;
      if (description_cycles[slot].size() >= 3)
        if (core_cycle - description_cycles[slot][description_cycles[slot].size() - 3] < 2048)
          fail($sformatf("bench described slot %0d four times within 2048 cycles", slot));
      description_cycles[slot].push_back(core_cycle);
      marks_sent[slot] = 0;
      header(bytes, 8'h01);
      bytes.push_back({2'b00, view[1:0], slot[3:0]});
      bytes.push_back(height);
      for (int s = 0; s < slot_count; s++)
        if (references[s])
          listed.push_back({4'b1000, s[3:0]});
      if (listed.size() > 4)
        fail("bench listed more than four references");
      for (int k = 0; k < 4; k++) begin
        if (k < listed.size())
          bytes.push_back(listed[k]);
        else if (listed.size() > 0 && chance(50))
          bytes.push_back(listed[random_range(0, listed.size() - 1)]);
        else
          bytes.push_back({1'b0, 7'(random32())});
      end
      bytes.push_back(8'h00);
      bytes.push_back(8'h00);
      for (int p = 0; p < 3; p++) begin
        base = picture_base(slot, p, variant);
        for (int k = 0; k < 4; k++)
          bytes.push_back(base[8 * k +: 8]);
      end
      for (int p = 0; p < 3; p++) begin
        stride = picture_stride(p);
        bytes.push_back(stride[7:0]);
        bytes.push_back({6'b0, stride[9:8]});
      end
      send_packet(bytes);
    endfunction

    function void settings(int margin);
      bit [7:0] bytes [$];
      header(bytes, 8'h02);
      bytes.push_back(margin);
      send_packet(bytes);
    endfunction

    function void status_request(int index, bit clear = 0, int entries = -1);
      bit [7:0] bytes [$];
      header(bytes, 8'h03);
      bytes.push_back(index);
      bytes.push_back({7'b0, clear});
      send_packet(bytes);
      status_entries.push_back(entries);
    endfunction

    function void take_config_beat(bit [127:0] data, bit [15:0] keep, bit last);
      int count = 0;
      while (count < 16 && keep[count])
        count++;
      if ({1'b0, keep} != (17'h1 << count) - 17'h1 || count == 0 || (!last && count != 16))
        fail("bench sent a configuration beat with a bad keep");
      for (int k = 0; k < count; k++)
        cfg_bytes.push_back(data[8 * k +: 8]);
      if (last) begin
        void'(model.packet(cfg_bytes));
        cfg_bytes.delete();
      end
    endfunction

    function void take_status(bit [63:0] word);
      config_action request;
      bit [63:0] expected;
      bit [63:0] mask;
      int entries;
      if (model.status_due.size() == 0) begin
        fail($sformatf("status word %h with no status request", word));
        return;
      end
      request = model.status_due.pop_front();
      entries = (status_entries.size() > 0) ? status_entries.pop_front() : -1;
      expected = model.status_word(request.index, entries);
      mask = model.status_mask(request.index, entries >= 0);
      if ((word & mask) !== (expected & mask))
        fail($sformatf("status word %h: read %h, expected %h (mask %h)", request.index, word, expected, mask));
      if (request.index == 0 && request.clear) begin
        model.read_error = 0;
        model.late_fill = 0;
      end else if (request.index == 0) begin
        model.late_fill_known = 0;
      end
    endfunction

    function void core_reset_entered();
      for (int p = 0; p < port_count; p++) begin
        for (int t = 0; t < tag_count; t++) begin
          outstanding[p][t] = null;
          tag_busy[p][t] = 0;
        end
        previous_write_open[p] = 0;
        job_held[p] = 0;
      end
      model.reset_core();
      cfg_bytes.delete();
      status_entries.delete();
      lone_pairs.delete();
      sts_held = 0;
      for (int s = 0; s < slot_count; s++) begin
        marks_sent[s] = 0;
        description_cycles[s].delete();
      end
    endfunction

    function bit port_idle(int port);
      if (request_queue[port].size() > 0 || cp_req_valid[port])
        return 0;
      for (int t = 0; t < tag_count; t++)
        if (outstanding[port][t] != null)
          return 0;
      return 1;
    endfunction

    function int requests_left();
      int count = 0;
      for (int p = 0; p < port_count; p++) begin
        count += request_queue[p].size() + (cp_req_valid[p] ? 1 : 0);
        for (int t = 0; t < tag_count; t++)
          if (outstanding[p][t] != null)
            count++;
      end
      return count;
    endfunction

    function void report_outstanding();
      for (int p = 0; p < port_count; p++)
        for (int t = 0; t < tag_count; t++)
          if (outstanding[p][t] != null)
            $display("  port %0d tag %0d: slot %0d plane %0d x %0d y %0d %0dx%0d, %0d of %0d lines, gate %s, accepted in cycle %0d",
                     p, t, outstanding[p][t].slot, outstanding[p][t].plane, outstanding[p][t].x, outstanding[p][t].y,
                     outstanding[p][t].width, outstanding[p][t].height, outstanding[p][t].count, outstanding[p][t].lines,
                     outstanding[p][t].gate_open ? "open" : "closed", outstanding[p][t].accept_cycle);
    endfunction

    function void leave_data_unchecked(int slot);
      for (int p = 0; p < port_count; p++)
        for (int t = 0; t < tag_count; t++)
          if (outstanding[p][t] != null && outstanding[p][t].slot == slot)
            outstanding[p][t].data_unchecked = 1;
    endfunction

    function int reads_of(int slot, int plane, int x, int y);
      bit [25:0] pair;
      pair = model.line_address(slot, plane, x, y) >> 6;
      return ar_by_pair.exists(pair) ? ar_by_pair[pair] : 0;
    endfunction

    function void mark_complete(int port, int slot);
      mark(port, slot, model.height[slot]);
    endfunction

    // cache address map
    function int bank_of(int slot, int plane, int x, int y);
      bit [9:0] column;
      bit [10:0] row;
      bit [3:0] picture;
      bit [1:0] component;
      column = x;
      row = y;
      picture = slot;
      component = plane;
      return {column[1] ^ row[1] ^ row[2] ^ picture[0] ^ component[1], row[0] ^ picture[1] ^ component[0]};
    endfunction

    function int set_of(int slot, int plane, int x, int y);
      bit [9:0] column;
      bit [10:0] row;
      bit [3:0] picture;
      bit [1:0] component;
      column = x;
      row = y;
      picture = slot;
      component = plane;
      return {column[4:2] ^ column[7:5] ^ picture[2:0], row[3:1] ^ row[6:4] ^ {component, picture[3]}};
    endfunction

    // first pair of a window in one bank and set (any set for -1), skipping used sets
    function void find_pair(int slot, int plane, int bank, int set, int x0, int x1, int y0, int y1,
                            output int x, output int y, input int used [$] = {});
      int key;
      x = -1;
      y = -1;
      for (int row = y0; row <= y1; row++)
        for (int column = x0 & ~1; column <= x1; column += 2) begin
          key = 64 * bank_of(slot, plane, column, row) + set_of(slot, plane, column, row);
          if (x < 0 && key / 64 == bank && (set < 0 || key % 64 == set) && !(key inside {used})) begin
            x = column;
            y = row;
          end
        end
      if (x < 0)
        fail($sformatf("bench found no pair of slot %0d plane %0d in bank %0d set %0d", slot, plane, bank, set));
    endfunction

    function int set_key(int slot, int plane, int x, int y);
      return 64 * bank_of(slot, plane, x, y) + set_of(slot, plane, x, y);
    endfunction

    // released reads not yet returned
    function int released_left();
      int count = 0;
      bit [47:0] word;
      for (int p = 0; p < port_count; p++) begin
        for (int t = 0; t < tag_count; t++)
          if (outstanding[p][t] != null && outstanding[p][t].gate_open)
            count++;
        for (int k = 0; k < request_queue[p].size(); k++) begin
          word = request_queue[p][k];
          if (model.may_proceed(word[26:23], word[22:21], word[20:10], word[31:29]))
            count++;
        end
        if (cp_req_valid[p]) begin
          word = cp_req_data[p];
          if (model.may_proceed(word[26:23], word[22:21], word[20:10], word[31:29]))
            count++;
        end
      end
      return count;
    endfunction
  endclass

  bench_tools tools;

  // verdict
  task automatic stop_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  endtask

  task automatic hang(string what);
    tools.fail(what);
    $display("BENCH FAIL");
    $fatal(1, "hang");
  endtask

  // core domain monitors and agents
  always @(posedge core_clk) begin
    bit busy;
    int tag;
    int free_tags [$];
    core_cycle++;

    if (checks_on) begin
      if (core_in_reset) begin
        for (int p = 0; p < port_count; p++)
          if (cp_req_ready[p] !== 1'b0 || cp_wr_ready[p] !== 1'b0 || cp_ret_valid[p] !== 1'b0 || cp_job_valid[p] !== 1'b0)
            tools.fail($sformatf("port %0d: req_ready %b wr_ready %b ret_valid %b job_valid %b while the core domain is in reset",
                                 p, cp_req_ready[p], cp_wr_ready[p], cp_ret_valid[p], cp_job_valid[p]));
        if (cfg_ready !== 1'b0 || cfg_sts_valid !== 1'b0)
          tools.fail($sformatf("cfg_ready %b cfg_sts_valid %b while the core domain is in reset", cfg_ready, cfg_sts_valid));
        if (!core_reset_seen)
          tools.core_reset_entered();
      end else begin
        for (int p = 0; p < port_count; p++) begin
          if ($isunknown({cp_req_ready[p], cp_wr_ready[p], cp_ret_valid[p], cp_job_valid[p]}))
            tools.fail($sformatf("port %0d: unknown ready or valid", p));
          if (cp_ret_valid[p] === 1'b1)
            tools.check_return(p, cp_ret_tag[p], cp_ret_index[p], cp_ret_last[p], cp_ret_data[p]);
          if (cp_req_valid[p] && cp_req_ready[p] === 1'b1)
            tools.accept_request(p, cp_req_data[p]);
          if (cp_wr_valid[p] && cp_wr_ready[p] === 1'b1)
            tools.take_write(p, cp_wr_mark[p], cp_wr_addr[p]);
          if (job_held[p])
            if (cp_job_valid[p] !== 1'b1 || cp_job_data[p] !== job_held_data[p])
              tools.fail($sformatf("port %0d: job withdrawn or changed while job_ready was low", p));
          job_held[p] = cp_job_valid[p] === 1'b1 && !cp_job_ready[p];
          job_held_data[p] = cp_job_data[p];
          if (cp_job_valid[p] === 1'b1 && cp_job_ready[p]) begin
            string problem;
            problem = model.job(p, cp_job_data[p], core_cycle);
            if (problem != "")
              tools.fail($sformatf("port %0d: %s", p, problem));
          end
        end

        if ($isunknown({cfg_ready, cfg_sts_valid}))
          tools.fail("unknown configuration ready or status valid");
        if (cfg_valid && cfg_ready === 1'b1)
          tools.take_config_beat(cfg_data, cfg_keep, cfg_last);
        if (sts_held)
          if (cfg_sts_valid !== 1'b1 || cfg_sts_data !== sts_held_data)
            tools.fail("status word withdrawn or changed before it was taken");
        sts_held = cfg_sts_valid === 1'b1 && !cfg_sts_ready;
        sts_held_data = cfg_sts_data;
        if (cfg_sts_valid === 1'b1 && cfg_sts_ready)
          tools.take_status(cfg_sts_data);
      end
      core_reset_seen = core_in_reset;
    end

    // request agents
    for (int p = 0; p < port_count; p++) begin
      busy = cp_req_valid[p] && !(cp_req_ready[p] === 1'b1);
      if (core_flush) begin
        request_queue[p].delete();
        busy = 0;
      end
      if (!busy) begin
        free_tags.delete();
        for (int t = 0; t < tag_count; t++)
          if (!tag_busy[p][t])
            free_tags.push_back(t);
        if (request_queue[p].size() > 0 && free_tags.size() > 0 && !tools.chance(request_gap_percent)) begin
          bit [47:0] word;
          word = request_queue[p].pop_front();
          tag = free_tags[tools.random_range(0, free_tags.size() - 1)];
          word[35:32] = tag;
          tag_busy[p][tag] = 1;
          cp_req_valid[p] <= 1'b1;
          cp_req_data[p] <= word;
        end else begin
          cp_req_valid[p] <= 1'b0;
        end
      end
    end

    // write agents
    for (int p = 0; p < port_count; p++) begin
      busy = cp_wr_valid[p] && !(cp_wr_ready[p] === 1'b1);
      if (write_period > 0 && core_cycle % write_period == p * write_period / 4 && write_tokens[p] < 8)
        write_tokens[p] += 2;
      if (core_flush) begin
        write_queue[p].delete();
        busy = 0;
      end
      if (!busy) begin
        bit odd_next;
        bit tokens_ok;
        // the head is the odd line of the pair whose even line went last on this link
        odd_next = write_queue[p].size() > 0 && previous_write_open[p] && !write_queue[p][0][288]
                   && write_queue[p][0][287:256] == (previous_write[p][287:256] ^ 32'h1);
        if (pairs_together)
          tokens_ok = odd_next || write_tokens[p] > 1;
        else
          tokens_ok = write_tokens[p] > 0;
        if (write_queue[p].size() > 0 && (pairs_together && odd_next || !tools.chance(write_gap_percent))
            && (write_period == 0 || tokens_ok || write_queue[p][0][288])) begin
          bit [288:0] item;
          item = write_queue[p].pop_front();
          if (odd_next && core_cycle != even_taken_cycle[p])
            late_odd_lines++;
          if (!item[288] && write_period > 0)
            write_tokens[p]--;
          cp_wr_valid[p] <= 1'b1;
          cp_wr_mark[p] <= item[288];
          cp_wr_addr[p] <= item[287:256];
          cp_wr_data[p] <= item[255:0];
        end else begin
          cp_wr_valid[p] <= 1'b0;
        end
      end
      cp_job_ready[p] <= tools.chance(job_ready_percent[p]);
    end

    // configuration agent
    busy = cfg_valid && !(cfg_ready === 1'b1);
    if (core_flush) begin
      cfg_queue.delete();
      busy = 0;
    end
    if (!busy) begin
      if (cfg_queue.size() > 0 && !tools.chance(cfg_gap_percent)) begin
        bit [144:0] beat;
        beat = cfg_queue.pop_front();
        cfg_valid <= 1'b1;
        cfg_last <= beat[144];
        cfg_keep <= beat[143:128];
        cfg_data <= beat[127:0];
      end else begin
        cfg_valid <= 1'b0;
      end
    end
    cfg_sts_ready <= tools.chance(sts_ready_percent);
  end

  // fabric domain monitors and memory
  always @(posedge fab_clk) begin
    bit presented;
    int eligible [$];
    fab_cycle++;

    if (checks_on) begin
      if (fab_in_reset) begin
        if (axi_arvalid !== 1'b0 || axi_rready !== 1'b0)
          tools.fail($sformatf("arvalid %b rready %b while the fabric domain is in reset", axi_arvalid, axi_rready));
      end else if ($isunknown({axi_arvalid, axi_rready})) begin
        tools.fail("unknown arvalid or rready");
      end

      if (ar_held && !fab_in_reset)
        if (axi_arvalid !== 1'b1 || {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst[1:0]} !== ar_held_payload)
          tools.fail($sformatf("read address withdrawn or changed before arready: valid %b id %0d address %h, held id %0d address %h",
                               axi_arvalid, axi_arid, axi_araddr, ar_held_payload[48:45], ar_held_payload[44:13]));
      ar_held = axi_arvalid === 1'b1 && !axi_arready;
      ar_held_payload = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst[1:0]};

      if (axi_arvalid === 1'b1 && axi_arready && fab_rst_n) begin
        memory_read entry;
        if (axi_arlen !== 8'd1 || axi_arsize !== 3'd5 || axi_arburst !== 2'd1)
          tools.fail($sformatf("read %h: arlen %0d arsize %0d arburst %0d", axi_araddr, axi_arlen, axi_arsize, axi_arburst));
        if (axi_araddr[5:0] !== 6'b0)
          tools.fail($sformatf("read address %h is not 64-byte aligned", axi_araddr));
        if (!requested_pairs.exists(axi_araddr[31:6]))
          tools.fail($sformatf("read address %h on ID %0d belongs to no released request%s", axi_araddr, axi_arid, tools.held_owner(axi_araddr)));
        if (ar_busy[axi_arid])
          tools.fail($sformatf("second read on ID %0d while one is outstanding", axi_arid));
        ar_busy[axi_arid] = 1;
        ar_total++;
        if (ar_by_pair.exists(axi_araddr[31:6]))
          ar_by_pair[axi_araddr[31:6]]++;
        else
          ar_by_pair[axi_araddr[31:6]] = 1;
        entry = new();
        entry.id = axi_arid;
        entry.address = axi_araddr;
        entry.beat = 0;
        entry.ready_cycle = fab_cycle + tools.random_range(memory_latency_min, memory_latency_max);
        entry.error_beats = memory_error_beats | (tools.chance(memory_error_percent) ? 2'(tools.random_range(1, 3)) : 2'b00);
        memory_reads.push_back(entry);
      end
    end

    if (!fab_rst_n) begin
      memory_reads.delete();
      for (int i = 0; i < slot_count; i++)
        ar_busy[i] = 0;
      axi_rvalid <= 1'b0;
      axi_arready <= 1'b0;
      ar_held = 0;
    end else begin
      presented = axi_rvalid;
      if (axi_rvalid && axi_rready === 1'b1) begin
        presented = 0;
        foreach (memory_reads[i])
          if (memory_reads[i].id == axi_rid && memory_reads[i].beat == (axi_rlast ? 1 : 0)) begin
            if (axi_rresp != 2'b00)
              model.read_error = 1;
            memory_reads[i].beat++;
            if (memory_reads[i].beat == 2) begin
              ar_busy[memory_reads[i].id] = 0;
              memory_reads.delete(i);
            end
            break;
          end
      end
      if (!presented) begin
        eligible.delete();
        foreach (memory_reads[i])
          if (memory_reads[i].ready_cycle <= fab_cycle && !(memory_hold_beat1 && memory_reads[i].beat == 1)
              && memory_reads[i].id != memory_hold_id && !(memory_paced && memory_reads[i].beat == 1))
            eligible.push_back(i);
        // a paced beat 1 goes out alone at the first free edge after its release
        if (memory_paced && beat1_release) begin
          beat1_release = 0;
          foreach (memory_reads[i])
            if (memory_reads[i].ready_cycle <= fab_cycle && memory_reads[i].beat == 1) begin
              eligible = '{i};
              break;
            end
        end
        // beat 0 of every read first, so that the fills then queue up behind each other
        if (memory_beat0_first && eligible.find_first(k) with (memory_reads[k].beat == 0).size() > 0)
          eligible = eligible.find(k) with (memory_reads[k].beat == 0);
        if (eligible.size() > 0 && !memory_hold && !tools.chance(memory_gap_percent)) begin
          memory_read entry;
          entry = memory_reads[eligible[tools.random_range(0, eligible.size() - 1)]];
          axi_rvalid <= 1'b1;
          axi_rid <= entry.id;
          axi_rdata <= tools.memory_line(entry.address + 32 * entry.beat);
          axi_rresp <= entry.error_beats[entry.beat] ? 2'b10 : 2'b00;
          axi_rlast <= entry.beat == 1;
        end else begin
          axi_rvalid <= 1'b0;
        end
      end
      axi_arready <= tools.chance(arready_percent);
    end
  end

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_reads(int limit = 20000);
    int waited = 0;
    while (tools.requests_left() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        tools.report_outstanding();
        hang($sformatf("%0d read requests did not complete", tools.requests_left()));
      end
    end
  endtask

  task automatic wait_writes(int limit = 20000);
    int waited = 0;
    while (write_queue[0].size() + write_queue[1].size() + write_queue[2].size() + write_queue[3].size() > 0
           || cp_wr_valid[0] || cp_wr_valid[1] || cp_wr_valid[2] || cp_wr_valid[3]) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        hang("line writes or marks were not taken");
    end
  endtask

  task automatic wait_config(int limit = 20000);
    int waited = 0;
    while (cfg_queue.size() > 0 || cfg_valid || model.actions.size() > 0 || model.status_due.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        hang($sformatf("configuration stalled: %0d beats queued, %0d packets waiting, %0d status words due",
                       cfg_queue.size(), model.actions.size(), model.status_due.size()));
    end
  endtask

  // a status request for the slot returns only after every earlier packet took effect
  task automatic config_barrier(int slot = 0);
    tools.status_request(16 + slot);
    wait_config();
  endtask

  task automatic wait_ar(int count, int limit = 5000);
    int waited = 0;
    while (ar_total < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        hang($sformatf("%0d memory reads expected, %0d seen", count, ar_total));
    end
  endtask

  task automatic wait_memory_idle(int limit = 20000);
    int waited = 0;
    while (memory_reads.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        hang("memory reads were not taken");
    end
  endtask

  task automatic wait_released(int limit = 1500);
    int waited = 0;
    while (tools.released_left() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        tools.report_outstanding();
        hang($sformatf("%0d reads that the gate lets through still wait after %0d cycles", tools.released_left(), limit));
      end
    end
  endtask

  task automatic wait_views(int limit = 5000);
    int waited = 0;
    while (!(model.view_done(0) && model.view_done(1) && model.view_done(2) && model.view_done(3))) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        hang("views did not issue all their rows");
    end
  endtask

  task automatic wait_quiet();
    wait_writes();
    wait_reads();
    wait_config();
    wait_memory_idle();
    wait_cycles(30);
  endtask

  // resets
  task automatic pulse_reset(bit core, bit fab, real low_ns);
    @(negedge core_clk);
    #(period_ns / 4.0);
    if (core) begin
      core_flush = 1;
      core_rst_n = 1'b0;
    end
    if (fab)
      fab_rst_n = 1'b0;
    #(low_ns);
    if (core)
      core_rst_n = 1'b1;
    if (fab)
      fab_rst_n = 1'b1;
    core_flush = 0;
  endtask

  task automatic wait_core_ready(int limit = 200);
    int waited = 0;
    while (cfg_ready !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        hang("configuration ready did not rise after reset");
    end
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    for (int p = 0; p < port_count; p++) begin
      cp_req_valid[p] = 1'b0;
      cp_req_data[p] = 48'b0;
      cp_wr_valid[p] = 1'b0;
      cp_wr_mark[p] = 1'b0;
      cp_wr_addr[p] = 32'b0;
      cp_wr_data[p] = 256'b0;
      cp_job_ready[p] = 1'b0;
    end
    cfg_valid = 1'b0;
    cfg_data = 128'b0;
    cfg_keep = 16'b0;
    cfg_last = 1'b0;
    cfg_sts_ready = 1'b0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rid = 4'b0;
    axi_rdata = 256'b0;
    axi_rresp = 2'b0;
    axi_rlast = 1'b0;
    repeat (6) @(posedge fab_clk);
    repeat (6) @(posedge core_clk);
    checks_on = 1;
    wait_cycles(tools.random_range(24, 40));
    #(period_ns / 4.0);
    if (tools.chance(50))
      core_rst_n = 1'b1;
    else
      fab_rst_n = 1'b1;
    wait_cycles(tools.random_range(0, 6));
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    wait_core_ready();
  endtask

  // workload
  bit traffic_on;
  // The interface gives the return rate as the average over 40,000 cycles of such traffic.
  int rate_window = 40000;

  task automatic read_traffic(int port, int slot, int x_lines, int y_lines);
    int width;
    int height;
    while (traffic_on) begin
      if (request_queue[port].size() < 2) begin
        width = tools.random_range(1, 4);
        height = tools.random_range(1, 8);
        tools.read(port, slot, 0, tools.random_range(0, x_lines - width), tools.random_range(0, y_lines - height), width, height);
      end
      @(posedge core_clk);
    end
  endtask

  task automatic write_traffic(int port, int slot, int y0, int y1);
    while (traffic_on) begin
      if (write_queue[port].size() < 4)
        tools.write_pair(port, slot, 0, 2 * tools.random_range(0, 39), tools.random_range(y0, y1));
      @(posedge core_clk);
    end
  endtask

  // reads drawn from a list, depth of them always queued for the port
  task automatic keep_reading(int port, int depth, bit [47:0] words [$]);
    while (traffic_on) begin
      if (request_queue[port].size() < depth)
        request_queue[port].push_back(words[tools.random_range(0, words.size() - 1)]);
      @(posedge core_clk);
    end
  endtask

  task automatic test_workload();
    longint lines_start;
    longint writes_start;
    longint window_start;
    longint window;
    longint late_start;
    int return_rate;
    int write_rate;
    tools.describe(0, 0, 1, 16'h0000);
    tools.describe(1, 1, 4, 16'h0001);
    config_barrier(1);
    tools.write_region(0, 0, 0, 15, 0, 15);
    wait_writes();
    tools.mark(0, 0, 1);
    wait_writes();
    wait_cycles(20);
    config_barrier(0);

    traffic_on = 1;
    write_period = 8;
    for (int p = 0; p < port_count; p++)
      fork
        automatic int port = p;
        read_traffic(port, 0, 16, 16);
        write_traffic(port, 1, 16, 63);
      join_none
    wait_cycles(600);
    lines_start = returned_lines;
    writes_start = written_lines;
    late_start = late_odd_lines;
    window_start = core_cycle;
    wait_cycles(rate_window);
    window = core_cycle - window_start;
    return_rate = ((returned_lines - lines_start) * 1000 + window / 2) / window;
    write_rate = ((written_lines - writes_start) * 1000 + window / 2) / window;
    $display("four ports reading: %0d odd lines valid later than the cycle after their even line", late_odd_lines - late_start);
    $display("FIGURE return_lines_per_kcycle %0d", return_rate);
    $display("FIGURE write_lines_per_kcycle %0d", write_rate);
    if (return_rate < 2000 || write_rate < 1000)
      tools.fail($sformatf("%0d lines returned and %0d written a kcycle, below two and one a cycle", return_rate, write_rate));
    traffic_on = 0;
    wait_cycles(2);
    write_period = 0;
    wait_quiet();
    for (int y = 0; y < 16; y++)
      for (int x = 0; x < 16; x += 2)
        if (tools.reads_of(0, 0, x, y) != 0)
          tools.fail($sformatf("protected cached line x %0d y %0d of slot 0 was read from memory", x, y));
    three_port_workload();
  endtask

  // port 0 idle, so every return link but one must carry two lines in three cycles
  task automatic three_port_workload();
    bit [47:0] blocks [$];
    longint lines_start;
    longint writes_start;
    longint window_start;
    longint window;
    longint late_start;
    int reads_before;
    int return_rate;
    int write_rate;
    for (int y = 0; y < 16; y += 8)
      for (int x = 0; x < 8; x += 4)
        blocks.push_back(tools.request_word(0, 0, x, y, 4, 8));
    reads_before = ar_total;
    traffic_on = 1;
    write_period = 8;
    pairs_together = 1;
    for (int p = 0; p < port_count; p++)
      fork
        automatic int port = p;
        if (port > 0)
          keep_reading(port, 3, blocks);
        write_traffic(port, 1, 16, 63);
      join_none
    wait_cycles(600);
    lines_start = returned_lines;
    writes_start = written_lines;
    late_start = late_odd_lines;
    window_start = core_cycle;
    wait_cycles(rate_window);
    window = core_cycle - window_start;
    return_rate = ((returned_lines - lines_start) * 1000 + window / 2) / window;
    write_rate = ((written_lines - writes_start) * 1000 + window / 2) / window;
    $display("three ports reading: %0d odd lines valid later than the cycle after their even line", late_odd_lines - late_start);
    if (late_odd_lines != late_start)
      tools.fail($sformatf("three ports reading: %0d odd lines were valid later than the cycle after their even line",
                           late_odd_lines - late_start));
    $display("FIGURE return_lines_per_kcycle_3port %0d", return_rate);
    if (return_rate < 2000 || write_rate < 1000)
      tools.fail($sformatf("three ports reading: %0d lines returned and %0d written a kcycle, below two and one a cycle",
                           return_rate, write_rate));
    traffic_on = 0;
    wait_cycles(2);
    write_period = 0;
    pairs_together = 0;
    wait_quiet();
    if (ar_total != reads_before)
      tools.fail($sformatf("%0d memory reads while three ports read cached blocks", ar_total - reads_before));
  endtask

  // hit latency
  task automatic test_latency();
    int worst = 0;
    tools.describe(0, 0, 1, 16'h0000);
    tools.describe(1, 1, 2, 16'h0001);
    config_barrier(1);
    tools.write_region(0, 0, 0, 7, 0, 7);
    tools.write_region(0, 1, 0, 7, 0, 3);
    wait_writes();
    tools.mark(1, 0, 1);
    wait_quiet();
    for (int p = 0; p < port_count; p++)
      for (int k = 0; k < 4; k++) begin
        int plane;
        plane = (k == 3) ? 1 : 0;
        tools.read(p, 0, plane, tools.random_range(0, 7), tools.random_range(0, 3), 1, 1);
        wait_reads();
        wait_cycles(12);
        if (last_latency > worst)
          worst = last_latency;
        if (last_latency != 8)
          tools.fail($sformatf("port %0d: one-line hit took %0d cycles", p, last_latency));
      end
    if (ar_total != 0)
      tools.fail($sformatf("%0d memory reads for lines that were written to an empty cache", ar_total));
    $display("FIGURE hit_latency_cycles %0d", worst);

    // writes into every bank from every port while the slot is in generation 2
    tools.describe(2, 2, 1, 16'h0000);
    config_barrier(2);
    tools.describe(2, 2, 1, 16'h0000, 1);
    config_barrier(2);
    tools.write_region(2, 0, 0, 7, 0, 3);
    tools.write_region(2, 1, 0, 7, 0, 3);
    wait_writes();
    tools.mark(3, 2, 1);
    wait_quiet();
    for (int y = 0; y < 4; y++)
      for (int x = 0; x < 8; x += 2) begin
        tools.read(tools.random_range(0, 3), 2, 0, x, y, 2, 1);
        tools.read(tools.random_range(0, 3), 2, 1, x, y, 2, 1);
      end
    wait_reads();
    if (ar_total != 0)
      tools.fail($sformatf("%0d pairs written in generation 2 of slot 2 were read from memory", ar_total));
  endtask

  // word 0 read with the clear, then read again
  task automatic check_late_fill(bit set, int entries = 0);
    model.late_fill = set;
    model.late_fill_known = 1;
    tools.status_request(0, 1, entries);
    tools.status_request(0, 0, entries);
    wait_config();
  endtask

  // misses and fills
  task automatic test_misses();
    int reads_before;
    request_gap_percent = 15;
    write_gap_percent = 25;
    memory_latency_min = 4;
    memory_latency_max = 40;
    memory_gap_percent = 20;
    arready_percent = 70;

    // a cache full of protected lines
    tools.describe(2, 0, 2, 16'h0000);
    tools.describe(3, 1, 2, 16'h0004);
    tools.describe(8, 2, 2, 16'h0000);
    config_barrier(8);
    tools.write_region(2, 0, 0, 31, 0, 31);
    wait_writes();
    tools.mark(0, 2, 2);
    wait_quiet();
    for (int y = 0; y < 32; y += 8)
      for (int x = 0; x < 32; x += 4)
        tools.read((x / 4) % 4, 2, 0, x, y, 4, 8);
    wait_reads();
    if (ar_total != 0)
      tools.fail($sformatf("%0d memory reads while reading a cache full of protected lines", ar_total));
    tools.write_region(8, 0, 0, 15, 0, 15);
    wait_writes();
    tools.mark(1, 8, 2);
    wait_quiet();
    for (int y = 0; y < 16; y += 4)
      for (int x = 0; x < 16; x += 4)
        tools.read(tools.random_range(0, 3), 8, 0, x, y, 4, 4);
    wait_reads();
    if (ar_total < 128)
      tools.fail($sformatf("lines written into a cache full of protected lines were cached (%0d of 128 pairs fetched)", ar_total));
    reads_before = ar_total;
    for (int y = 0; y < 32; y += 8)
      for (int x = 0; x < 32; x += 4)
        tools.read(tools.random_range(0, 3), 2, 0, x, y, 4, 8);
    wait_reads();
    if (ar_total != reads_before)
      tools.fail($sformatf("%0d protected lines were lost from the cache", ar_total - reads_before));

    // with margin 0 the slowest consumer on row 1 leaves row 0 unprotected
    tools.mark(3, 3, 1);
    tools.settings(0);
    tools.describe(11, 3, 2, 16'h0000);
    config_barrier(11);
    if (model.is_protected(2, 0, 0) || !model.is_protected(2, 0, 16))
      tools.fail("bench: the margin did not leave exactly row 0 of slot 2 unprotected");
    tools.write_region(11, 0, 0, 15, 0, 15);
    wait_writes();
    tools.mark(0, 11, 2);
    tools.settings(1);
    wait_quiet();
    reads_before = ar_total;
    for (int x = 0; x < 32; x += 4)
      tools.read(tools.random_range(0, 3), 2, 0, x, 16, 4, 8);
    wait_reads();
    if (ar_total != reads_before)
      tools.fail($sformatf("%0d lines of a row still protected by the margin were lost", ar_total - reads_before));
    for (int x = 0; x < 32; x += 4)
      tools.read(tools.random_range(0, 3), 2, 0, x, 0, 4, 8);
    wait_reads();
    if (ar_total == reads_before)
      tools.fail("lines below the slowest consumer less the margin were never replaced");
    tools.mark(2, 3, 2);
    wait_quiet();

    // merges from four ports onto one pending pair
    tools.describe(4, 2, 2, 16'h0000);
    tools.describe(5, 3, 2, 16'h0010);
    config_barrier(5);
    tools.mark(0, 4, 2);
    wait_quiet();
    memory_hold = 1;
    reads_before = ar_total;
    tools.read(0, 4, 0, 20, 5, 1, 1);
    wait_ar(reads_before + 1);
    tools.read(1, 4, 0, 21, 5, 1, 1);
    tools.read(2, 4, 0, 20, 5, 2, 1);
    tools.read(3, 4, 0, 21, 5, 1, 1);
    wait_cycles(60);
    if (ar_total != reads_before + 1)
      tools.fail($sformatf("reads of one pending pair from four ports made %0d memory reads", ar_total - reads_before));
    memory_hold = 0;
    wait_reads();
    tools.read(tools.random_range(0, 3), 4, 0, 20, 5, 2, 1);
    wait_reads();
    if (ar_total != reads_before + 1)
      tools.fail("a filled pair of a referenced picture was not cached");

    // error responses
    memory_error_percent = 100;
    reads_before = ar_total;
    tools.read(1, 4, 0, 30, 6, 2, 2);
    wait_quiet();
    memory_error_percent = 0;
    tools.status_request(0, 0, 0);
    wait_config();
    tools.read(2, 4, 0, 30, 6, 2, 2);
    wait_reads();
    if (ar_total != reads_before + 4)
      tools.fail($sformatf("a fill with an error response was cached (%0d memory reads, expected 4)", ar_total - reads_before));
    tools.status_request(0, 1, 0);
    tools.status_request(0, 0, 0);
    wait_config();

    // fills of an unreferenced picture
    tools.mark(0, 8, 2);
    wait_quiet();
    reads_before = ar_total;
    tools.read(3, 8, 1, 10, 2, 1, 1);
    wait_quiet();
    tools.read(0, 8, 1, 10, 2, 1, 1);
    wait_quiet();
    if (ar_total != reads_before + 2)
      tools.fail("a fill of a picture with no pending consumer was cached");
    if (stepping_b0) begin
      model.late_fill = 1;
      model.late_fill_known = 1;
      tools.status_request(0, 1, 0);
      tools.status_request(0, 0, 0);
      wait_config();
    end

    // the last consumer completes during the fetch
    // A status request straight behind a description may show the counts from before it (Outcomes where
    // requests meet, a status request and a counted event in one cycle), so slot 14's count is read one packet later.
    tools.describe(14, 0, 2, 16'h0000);
    tools.describe(15, 1, 2, 16'h4000);
    config_barrier(15);
    config_barrier(14);
    tools.mark(0, 14, 2);
    wait_quiet();
    memory_hold = 1;
    reads_before = ar_total;
    tools.read(1, 14, 0, 6, 3, 2, 1);
    wait_ar(reads_before + 1);
    tools.mark(2, 15, 2);
    wait_writes();
    wait_cycles(20);
    config_barrier(14);
    check_late_fill(0, -1);
    memory_hold = 0;
    wait_quiet();
    check_late_fill(stepping_b0);
    tools.read(3, 14, 0, 6, 3, 2, 1);
    wait_quiet();
    if (ar_total != reads_before + 2)
      tools.fail("a fill whose picture lost its last consumer during the fetch was cached");
    check_late_fill(stepping_b0);

    // the slot is described again while its read is in flight, against the firmware rule, to see the
    // flag as a diagnostic, and the read may then return lines of either picture, so its data is not compared
    tools.describe(0, 2, 2, 16'h0000);
    tools.describe(1, 3, 2, 16'h0001);
    config_barrier(1);
    tools.mark(0, 0, 2);
    wait_quiet();
    memory_hold = 1;
    reads_before = ar_total;
    tools.read(1, 0, 0, 6, 3, 2, 1);
    wait_ar(reads_before + 1);
    tools.leave_data_unchecked(0);
    tools.mark(2, 1, 2);
    wait_writes();
    wait_cycles(20);
    config_barrier(0);
    tools.describe(0, 2, 2, 16'h0000, 1);
    tools.describe(1, 3, 2, 16'h0001, 1);
    config_barrier(1);
    check_late_fill(0, -1);
    memory_hold = 0;
    wait_quiet();
    check_late_fill(stepping_b0);
    tools.mark(3, 0, 2);
    wait_quiet();
    tools.read(0, 0, 0, 6, 3, 2, 1);
    wait_quiet();
    if (ar_total != reads_before + 2)
      tools.fail("a fill of a slot described again during its fetch was cached for the new picture");
    check_late_fill(0);
    tools.mark(1, 1, 2);
    wait_quiet();

    // a new picture in a slot whose reads and consumers are done
    tools.describe(6, 0, 2, 16'h0000);
    tools.describe(7, 1, 2, 16'h0040);
    config_barrier(7);
    tools.mark(0, 6, 2);
    wait_quiet();
    reads_before = ar_total;
    tools.read(1, 6, 0, 40, 3, 2, 1);
    tools.read(2, 6, 0, 44, 3, 2, 1);
    wait_quiet();
    tools.read(3, 6, 0, 44, 3, 1, 1);
    wait_quiet();
    if (ar_total != reads_before + 2)
      tools.fail("a filled pair of a referenced picture was not cached");
    tools.mark(1, 7, 2);
    wait_quiet();
    tools.describe(6, 0, 2, 16'h0000, 1);
    config_barrier(6);
    tools.write_pair(2, 6, 0, 40, 3);
    wait_writes();
    tools.mark(2, 6, 2);
    wait_writes();
    wait_cycles(30);
    reads_before = ar_total;
    tools.read(3, 6, 0, 40, 3, 2, 1);
    wait_quiet();
    if (ar_total != reads_before)
      tools.fail("the written pair of a described picture was not cached");
    reads_before = ar_total;
    tools.read(0, 6, 0, 44, 3, 2, 1);
    wait_quiet();
    if (ar_total != reads_before + 1)
      tools.fail("a pair cached for the earlier picture of slot 6 hit after the slot was described again");

    // a cold 4x8 block at odd x on every port
    tools.describe(9, 2, 3, 16'h0000);
    tools.describe(10, 3, 2, 16'h0200);
    config_barrier(10);
    tools.mark(0, 9, 3);
    wait_quiet();
    for (int p = 0; p < port_count; p++)
      tools.read(p, 9, 0, 1 + 8 * p + 2 * tools.random_range(0, 3), 8 * p, 4, 8);
    wait_reads();
    for (int k = 0; k < 40; k++)
      tools.read(tools.random_range(0, 3), 9, tools.random_range(0, 2), 2 * tools.random_range(0, 30) + 1, tools.random_range(0, 20), tools.random_range(1, 4), tools.random_range(1, 8));
    wait_reads();

    // planes at the same coordinates
    for (int plane = 0; plane < 3; plane++)
      for (int p = 0; p < port_count; p++)
        tools.read(p, 9, plane, 12, 4, 3, 3);
    wait_reads();
    tools.mark(3, 10, 2);
    wait_quiet();
    for (int s = 0; s < slot_count; s++)
      tools.status_request(16 + s);
    wait_config();
    misses_in_one_bank();
    beat0_errors();
    merge_into_last_entry();
  endtask

  // the four entries of one bank in use, then fills back to back
  task automatic misses_in_one_bank();
    int bank;
    int used [$];
    int miss_x [4];
    int miss_y [4];
    int hit_x [4];
    int hit_y [4];
    int reads_before;
    int duplicates;
    memory_latency_min = 1;
    memory_latency_max = 1;
    memory_gap_percent = 0;
    arready_percent = 100;
    request_gap_percent = 0;
    write_gap_percent = 0;
    tools.mark(0, 5, 2);
    tools.describe(12, 0, 4, 16'h0000);
    tools.describe(13, 1, 4, 16'h1000);
    config_barrier(13);
    bank = tools.random_range(0, 3);
    for (int b = 0; b < 4; b++) begin
      tools.find_pair(12, 0, b, -1, 2 * tools.random_range(0, 20), 79, 16 * tools.random_range(0, 2), 63, hit_x[b], hit_y[b], used);
      used.push_back(tools.set_key(12, 0, hit_x[b], hit_y[b]));
      tools.write_pair(b, 12, 0, hit_x[b], hit_y[b]);
    end
    for (int k = 0; k < 4; k++) begin
      tools.find_pair(12, 0, bank, -1, 2 * tools.random_range(0, 20), 79, 16 * tools.random_range(0, 2), 63, miss_x[k], miss_y[k], used);
      used.push_back(tools.set_key(12, 0, miss_x[k], miss_y[k]));
    end
    wait_writes();
    tools.mark(1, 12, 4);
    wait_quiet();

    memory_hold = 1;
    memory_beat0_first = 1;
    reads_before = ar_total;
    for (int k = 0; k < 4; k++)
      tools.read(k, 12, 0, miss_x[k], miss_y[k], 1, 1);
    wait_ar(reads_before + 4);
    for (int k = 0; k < 4; k++)
      if (!ar_busy[4 * bank + k])
        tools.fail($sformatf("four misses in bank %0d left its AXI ID %0d unused", bank, 4 * bank + k));
    for (int p = 0; p < port_count; p++)
      tools.read(p, 12, 0, hit_x[(bank + p) % 4], hit_y[(bank + p) % 4], 2, 1);
    wait_cycles(100);
    if (tools.requests_left() != 5 || ar_total != reads_before + 4) begin
      tools.report_outstanding();
      tools.fail($sformatf("with every entry of bank %0d in use, %0d reads left and %0d memory reads, expected the 5 reads of that bank and 4",
                           bank, tools.requests_left(), ar_total - reads_before));
    end
    memory_hold = 0;
    wait_reads();
    memory_beat0_first = 0;
    for (int k = 0; k < 4; k++)
      tools.read((k + 1) % 4, 12, 0, miss_x[k] + 1, miss_y[k], 1, 1);
    wait_reads();
    if (ar_total != reads_before + 4)
      tools.fail($sformatf("odd lines of four pairs filled back to back in bank %0d made %0d memory reads", bank, ar_total - reads_before - 4));

    // two misses of one port on one pair take two entries
    for (int p = 0; p < port_count; p++) begin
      int x;
      memory_hold = 1;
      reads_before = ar_total;
      x = 2 * tools.random_range(0, 19);
      tools.read(p, 12, 1, x, 4 + p, 1, 1);
      tools.read(p, 12, 1, x, 4 + p, 2, 1);
      wait_ar(reads_before + 2);
      wait_cycles(20);
      if (tools.reads_of(12, 1, x, 4 + p) != 2)
        tools.fail($sformatf("port %0d: two misses on one pair made %0d memory reads", p, tools.reads_of(12, 1, x, 4 + p)));
      memory_hold = 0;
      wait_reads();
    end

    // a read of another port granted as the fill of its pair is presented
    duplicates = 0;
    for (int delay = 0; delay < 24; delay++) begin
      int x;
      x = 2 * delay;
      memory_hold = 1;
      reads_before = ar_total;
      tools.read(0, 12, 2, x, 20, 1, 1);
      wait_ar(reads_before + 1);
      wait_cycles(4);
      memory_hold = 0;
      wait_cycles(delay);
      tools.read(1, 12, 2, x + 1, 20, 1, 1);
      wait_reads();
      if (tools.reads_of(12, 2, x, 20) == 2)
        duplicates++;
      else if (tools.reads_of(12, 2, x, 20) != 1)
        tools.fail($sformatf("one pair read by two ports made %0d memory reads", tools.reads_of(12, 2, x, 20)));
      tools.read(2, 12, 2, x, 20, 2, 1);
      wait_reads();
    end
    $display("duplicate fetches %0d of 24", duplicates);
    if (duplicates == 0)
      tools.fail("no read was granted while the fill of its pair was presented");
    wait_quiet();
  endtask

  // Every read answers with an error on beat 0 only. Beat 0 of each read is sent first, and the
  // beats 1 then wait at the crossing while the fill ahead of them is placed.
  task automatic beat0_errors();
    int used [$];
    int pair_x [4];
    int pair_y [4];
    int reads_before;
    for (int b = 0; b < 4; b++) begin
      tools.find_pair(12, 1, b, -1, 0, 39, 12, 15, pair_x[b], pair_y[b], used);
      used.push_back(tools.set_key(12, 1, pair_x[b], pair_y[b]));
    end

    memory_hold = 1;
    memory_beat0_first = 1;
    memory_error_beats = 2'b01;
    reads_before = ar_total;
    for (int b = 0; b < 4; b++)
      tools.read(b, 12, 1, pair_x[b], pair_y[b], 2, 1);
    wait_ar(reads_before + 4);
    memory_hold = 0;
    wait_reads();
    memory_beat0_first = 0;
    memory_error_beats = 2'b00;
    tools.status_request(0, 1, 0);
    tools.status_request(0, 0, 0);
    wait_config();

    // read again, then once more to see that the pairs can be cached at all
    for (int b = 0; b < 4; b++)
      tools.read((b + 1) % 4, 12, 1, pair_x[b], pair_y[b], 2, 1);
    wait_reads();
    for (int b = 0; b < 4; b++)
      if (tools.reads_of(12, 1, pair_x[b], pair_y[b]) != 2)
        tools.fail($sformatf("pair of slot 12 plane 1 x %0d y %0d was cached by a fill with an error on beat 0 only (%0d memory reads, expected 2)",
                             pair_x[b], pair_y[b], tools.reads_of(12, 1, pair_x[b], pair_y[b])));
    reads_before = ar_total;
    for (int b = 0; b < 4; b++)
      tools.read((b + 2) % 4, 12, 1, pair_x[b], pair_y[b], 2, 1);
    wait_reads();
    if (ar_total != reads_before)
      tools.fail($sformatf("%0d pairs of a referenced picture filled without an error were not cached", ar_total - reads_before));
    wait_quiet();
  endtask

  // a merge into the last entry of each bank, pending after the other three have filled
  task automatic merge_into_last_entry();
    int used [$];
    int pair_x [4];
    int pair_y [4];
    int last_id;
    int last;
    int reads_before;
    int waited;
    for (int bank = 0; bank < 4; bank++) begin
      for (int k = 0; k < 4; k++) begin
        tools.find_pair(12, 1, bank, -1, 0, 79, 0, 3, pair_x[k], pair_y[k], used);
        used.push_back(tools.set_key(12, 1, pair_x[k], pair_y[k]));
      end

      memory_hold = 1;
      reads_before = ar_total;
      for (int k = 0; k < 4; k++)
        tools.read(k, 12, 1, pair_x[k], pair_y[k], 1, 1);
      wait_ar(reads_before + 4);
      last_id = 4 * bank + 3;
      last = -1;
      foreach (memory_reads[i])
        if (memory_reads[i].id == last_id)
          for (int k = 0; k < 4; k++)
            if (memory_reads[i].address[31:6] == model.line_address(12, 1, pair_x[k], pair_y[k]) >> 6)
              last = k;
      if (last < 0) begin
        tools.fail($sformatf("four misses in bank %0d left AXI ID %0d without one of their pairs", bank, last_id));
        memory_hold = 0;
        wait_reads();
        continue;
      end

      // Only the read on the last ID is held back, so its entry stays pending alone and a read of
      // its pair from another port must be merged into that entry rather than allocate one.
      memory_hold_id = last_id;
      memory_hold = 0;
      waited = 0;
      while (tools.requests_left() > 1) begin
        @(posedge core_clk);
        waited++;
        if (waited > 5000)
          hang($sformatf("three fills of bank %0d did not return while ID %0d was held", bank, last_id));
      end
      wait_cycles(20);
      tools.read((last + 1) % 4, 12, 1, pair_x[last] + 1, pair_y[last], 1, 1);
      tools.read((last + 2) % 4, 12, 1, pair_x[last], pair_y[last], 2, 1);
      wait_cycles(60);
      if (ar_total != reads_before + 4)
        tools.fail($sformatf("reads from two more ports of the pair pending on ID %0d made %0d more memory reads",
                             last_id, ar_total - reads_before - 4));
      memory_hold_id = -1;

      waited = 0;
      while (tools.requests_left() > 0 && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (tools.requests_left() > 0) begin
        tools.report_outstanding();
        hang($sformatf("%0d reads of the pair pending on ID %0d in bank %0d did not return after its fill",
                       tools.requests_left(), last_id, bank));
      end
      if (tools.reads_of(12, 1, pair_x[last], pair_y[last]) != 1)
        tools.fail($sformatf("pair of slot 12 plane 1 x %0d y %0d read by three ports made %0d memory reads",
                             pair_x[last], pair_y[last], tools.reads_of(12, 1, pair_x[last], pair_y[last])));
    end
    wait_quiet();
  endtask

  // progress gate
  task automatic test_gate();
    int accepted [4];
    tools.describe(0, 0, 4, 16'h0000);
    tools.describe(1, 1, 1, 16'h0000);
    tools.describe(2, 2, 3, 16'h0000);
    tools.describe(3, 3, 8, 16'h0001);
    config_barrier(3);

    // one mark releases parked reads on all four ports
    for (int p = 0; p < port_count; p++)
      for (int k = 0; k < 3; k++)
        tools.read(p, 0, k % 2, 2 * tools.random_range(0, 8), (k % 2 == 0) ? tools.random_range(16, 24) : tools.random_range(8, 11), tools.random_range(1, 4), tools.random_range(1, 4));
    wait_cycles(100);
    tools.write_region(0, 0, 0, 23, 0, 31);
    tools.write_region(0, 1, 0, 23, 0, 15);
    wait_writes();
    if (completed_requests != 0)
      tools.fail("parked reads completed before their mark");
    tools.mark(tools.random_range(0, 3), 0, 2);
    wait_reads();

    // full wait queues
    for (int p = 0; p < port_count; p++) begin
      accepted[p] = accepted_requests[p];
      for (int k = 0; k < 16; k++)
        tools.read(p, 0, 0, 2 * tools.random_range(0, 8), tools.random_range(48, 56), tools.random_range(1, 4), tools.random_range(1, 8));
    end
    wait_cycles(120);
    for (int p = 0; p < port_count; p++) begin
      if (accepted_requests[p] - accepted[p] != wait_depth)
        tools.fail($sformatf("port %0d accepted %0d parked reads, expected a full queue of %0d", p, accepted_requests[p] - accepted[p], wait_depth));
      if (cp_req_ready[p] !== 1'b0)
        tools.fail($sformatf("port %0d: req_ready high with a full wait queue", p));
    end
    tools.write_region(0, 0, 0, 23, 32, 63);
    wait_writes();
    tools.mark(2, 0, 4);
    wait_reads();

    // parked reads do not hold back later reads of the port
    for (int p = 0; p < port_count; p++) begin
      tools.read(p, 3, 0, 4, 40, 2, 2);
      tools.read(p, 3, 0, 6, 20, 2, 2);
    end
    tools.write_region(3, 0, 0, 11, 0, 15);
    wait_writes();
    tools.mark(0, 3, 1);
    wait_writes();
    wait_cycles(200);
    if (tools.requests_left() != 8)
      tools.fail($sformatf("%0d reads left, expected the 8 parked ones", tools.requests_left()));
    for (int p = 0; p < port_count; p++)
      tools.read(p, 3, 0, 2 * p, 4 + p, 2, 3);
    wait_cycles(200);
    if (tools.requests_left() != 8) begin
      tools.report_outstanding();
      tools.fail("a read that may proceed waited behind parked reads of its port");
    end
    tools.write_region(3, 0, 0, 11, 16, 47);
    wait_writes();
    tools.mark(1, 3, 3);
    wait_reads();

    // one CTB row high, a block on the bottom line row
    tools.read(0, 1, 0, 6, 12, 4, 4);
    tools.read(1, 1, 0, 10, 15, 2, 1);
    tools.read(2, 1, 1, 6, 4, 2, 4);
    tools.read(3, 1, 2, 3, 7, 1, 1);
    tools.write_region(1, 0, 0, 15, 0, 15);
    tools.write_region(1, 1, 0, 7, 0, 7);
    tools.write_region(1, 2, 0, 7, 0, 7);
    wait_writes();
    wait_cycles(50);
    if (tools.requests_left() != 4)
      tools.fail("reads of a picture returned before its mark");
    tools.mark(3, 1, 1);
    wait_reads();

    // the bottom line row of a CTB row, inside the picture
    tools.write_region(2, 0, 0, 7, 0, 15);
    tools.write_region(2, 1, 0, 7, 0, 7);
    wait_writes();
    tools.read(0, 2, 0, 2, 12, 2, 4);
    tools.read(1, 2, 0, 5, 15, 1, 1);
    tools.read(2, 2, 1, 2, 7, 2, 1);
    tools.read(3, 2, 0, 0, 11, 2, 4);
    wait_cycles(60);
    tools.mark(0, 2, 1);
    wait_writes();
    wait_cycles(150);
    if (!stepping_b0 && tools.requests_left() != 0)
      tools.fail("a read ending on the last line row of CTB row 0 was not released by rows done 1");
    if (stepping_b0 && tools.requests_left() != 3)
      tools.fail($sformatf("stepping b0: %0d reads left after rows done 1, expected 3", tools.requests_left()));
    tools.write_region(2, 0, 0, 7, 16, 31);
    tools.write_region(2, 1, 0, 7, 8, 15);
    wait_writes();
    tools.mark(1, 2, 2);
    wait_reads();

    // random marks against random parked reads
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 24; k++)
        tools.read(tools.random_range(0, 3), 3, tools.random_range(0, 2), tools.random_range(0, 20), tools.random_range(0, 100), tools.random_range(1, 4), tools.random_range(1, 8));
      for (int row = model.rows_done[3]; row < 3 + 2 * round && row < 8; row++) begin
        tools.write_region(3, 0, 0, 23, 16 * row, 16 * row + 15);
        tools.write_region(3, 1, 0, 11, 8 * row, 8 * row + 7);
        tools.write_region(3, 2, 0, 11, 8 * row, 8 * row + 7);
        wait_writes();
        wait_cycles(tools.random_range(0, 30));
        tools.mark(tools.random_range(0, 3), 3, row + 1);
      end
      wait_cycles(100);
    end
    for (int row = model.rows_done[3]; row < 8; row++) begin
      tools.write_region(3, 0, 0, 23, 16 * row, 16 * row + 15);
      tools.write_region(3, 1, 0, 11, 8 * row, 8 * row + 7);
      tools.write_region(3, 2, 0, 11, 8 * row, 8 * row + 7);
      wait_writes();
      tools.mark(tools.random_range(0, 3), 3, row + 1);
    end
    wait_quiet();
    for (int s = 0; s < 4; s++)
      tools.status_request(16 + s);
    wait_config();

    // marks of one slot from several ports in one cycle
    tools.describe(5, 0, 98, 16'h0000);
    config_barrier(5);
    tools.mark(2, 5, 1);
    tools.mark(3, 5, 2);
    wait_writes();
    wait_cycles(8);
    config_barrier(5);
    tools.mark(0, 5, 4);
    tools.mark(1, 5, 3);
    tools.mark(2, 5, 3);
    tools.mark(3, 5, 4);
    wait_writes();
    wait_cycles(8);
    config_barrier(5);
    for (int order = 0; order < 24; order++) begin
      int pool [$];
      int place [4];
      int rest;
      int base;
      int pick;
      base = model.rows_done[5];
      pool = {0, 1, 2, 3};
      place = '{6, 2, 1, 1};
      rest = order;
      for (int p = 0; p < port_count; p++) begin
        pick = rest / place[p];
        rest = rest % place[p];
        tools.mark(p, 5, base + 1 + pool[pick]);
        pool.delete(pick);
      end
      wait_writes();
      wait_cycles(8);
      config_barrier(5);
    end
    if (!model.complete[5])
      tools.fail("bench: the marks did not complete slot 5");

    // reads that end on either side of a CTB row boundary
    tools.describe(6, 1, 6, 16'h0000);
    config_barrier(6);
    for (int round = 0; round < 4; round++) begin
      int plane;
      int boundary;
      int height;
      plane = (round % 2 == 0) ? 0 : 1 + round / 2;
      boundary = (plane == 0) ? 16 * (round + 1) : 8 * (round + 1);
      for (int p = 0; p < port_count; p++)
        for (int h = 0; h < 8; h++) begin
          height = h + 1;
          tools.read(p, 6, plane, tools.random_range(0, 20), ((h + p + round) % 2 == 0) ? boundary - height : boundary - h,
                     tools.random_range(1, 2), height);
        end
      wait_cycles(60);
      tools.mark(tools.random_range(0, 3), 6, round + 1);
      wait_writes();
      wait_released();
    end
    tools.mark_complete(0, 6);
    wait_quiet();
  endtask

  // return collisions
  task automatic test_collide();
    memory_latency_min = 2;
    memory_latency_max = 30;
    memory_gap_percent = 10;
    arready_percent = 80;
    tools.describe(0, 0, 2, 16'h0000);
    tools.describe(1, 1, 4, 16'h0001);
    config_barrier(1);
    tools.write_region(0, 0, 0, 15, 0, 15);
    wait_writes();
    tools.mark(0, 0, 2);
    wait_quiet();
    for (int round = 0; round < 40; round++) begin
      for (int p = 0; p < port_count; p++) begin
        int y;
        y = 16 + 4 * round + p;
        tools.read(p, 0, 0, 2 * tools.random_range(8, 39), y % 32, tools.random_range(1, 2), 1);
        for (int k = 0; k < 3; k++)
          tools.read(p, 0, 0, tools.random_range(0, 14), tools.random_range(0, 14), 2, 2);
      end
      wait_cycles(tools.random_range(5, 40));
    end
    wait_reads();
    memory_hold = 1;
    for (int p = 0; p < port_count; p++)
      tools.read(p, 0, 1, 2 * tools.random_range(0, 10), tools.random_range(0, 15), 2, 1);
    wait_cycles(20);
    for (int p = 0; p < port_count; p++)
      for (int k = 0; k < 12; k++)
        tools.read(p, 0, 0, tools.random_range(0, 14), tools.random_range(0, 14), tools.random_range(1, 2), tools.random_range(1, 2));
    wait_cycles(tools.random_range(4, 12));
    memory_hold = 0;
    wait_quiet();

    // the generation wraps after four descriptions, so the sweep must have
    // emptied the lines of the first picture before the fifth
    tools.mark(0, 1, 4);
    wait_quiet();
    wait_cycles(2100 - (core_cycle - description_cycles[0][0]));
    for (int k = 0; k < 3; k++) begin
      tools.describe(0, 0, 2, 16'h0000, k % 2);
      wait_config();
    end
    wait_cycles(2060);
    tools.describe(0, 0, 2, 16'h0000, 1);
    config_barrier(0);
    tools.mark(1, 0, 2);
    wait_writes();
    for (int y = 0; y < 16; y += 4)
      for (int x = 0; x < 16; x += 4)
        tools.read(tools.random_range(0, 3), 0, 0, x, y, 4, 4);
    wait_quiet();

    // each port streams hits to one bank while a fill for it comes from another
    tools.describe(1, 1, 4, 16'h0001);
    config_barrier(1);
    for (int y = 0; y < 16; y += 4)
      for (int x = 0; x < 16; x += 4)
        tools.read(tools.random_range(0, 3), 0, 0, x, y, 4, 4);
    wait_quiet();
    memory_latency_min = 1;
    memory_latency_max = 1;
    memory_gap_percent = 0;
    arready_percent = 100;
    for (int round = 0; round < 16; round++) begin
      int reads_before;
      int miss_x [4];
      int miss_bank [4];
      int hit_x;
      int hit_y;
      memory_hold = 1;
      reads_before = ar_total;
      for (int p = 0; p < port_count; p++) begin
        miss_x[p] = 2 * ((4 * round + p) % 24);
        miss_bank[p] = tools.bank_of(0, 2, miss_x[p], (4 * round + p) / 24);
        tools.read(p, 0, 2, miss_x[p], (4 * round + p) / 24, (round % 2) + 1, 1);
      end
      wait_ar(reads_before + 4);
      for (int p = 0; p < port_count; p++)
        for (int k = 0; k < 16; k++) begin
          tools.find_pair(0, 0, (miss_bank[p] + 1 + (k + round) % 3) % 4, -1, 2 * tools.random_range(0, 4), 15, tools.random_range(0, 8), 15, hit_x, hit_y);
          tools.read(p, 0, 0, hit_x + tools.random_range(0, 1), hit_y, 1, 1);
        end
      wait_cycles(round % 8);
      memory_hold = 0;
      wait_reads();
      if (ar_total != reads_before + 4)
        tools.fail($sformatf("hits during fills made %0d memory reads, expected 4", ar_total - reads_before));
    end
    tools.mark_complete(2, 1);
    wait_quiet();
  endtask

  // job order
  task automatic test_scheduler();
    int next_slot = 0;
    int picture_slot [4];
    bit [15:0] references;
    for (int p = 0; p < port_count; p++)
      job_ready_percent[p] = 40;
    cfg_gap_percent = 30;

    tools.describe(0, 0, 6, 16'h0000);
    tools.describe(1, 1, 5, 16'h0001);
    tools.describe(2, 2, 7, 16'h0003);
    tools.describe(3, 3, 4, 16'h0024);
    config_barrier(3);
    wait_cycles(100);
    tools.mark(0, 1, 2);
    tools.mark(1, 2, 1);
    wait_writes();
    wait_cycles(20);
    for (int s = 0; s < 4; s++)
      tools.status_request(16 + s);
    wait_config();

    // a description waits for its view
    job_ready_percent[0] = 0;
    wait_cycles(40);
    tools.describe(4, 0, 3, 16'h0008);
    tools.describe(6, 0, 2, 16'h0010);
    wait_cycles(100);
    if (model.view_issued[0] < model.view_height[0] && cfg_ready !== 1'b0)
      tools.fail("cfg_ready high while a description waits for its view");
    job_ready_percent[0] = 40;
    wait_config();

    // random pictures on all views
    for (int p = 0; p < port_count; p++)
      picture_slot[p] = p;
    picture_slot[0] = 6;
    next_slot = 7;
    for (int round = 0; round < 24; round++) begin
      int view;
      int slot;
      wait_config();
      view = tools.random_range(0, 3);
      slot = -1;
      while (slot < 0) begin
        slot = next_slot;
        next_slot = (next_slot + 1) % 16;
        for (int m = 0; m < 4; m++)
          if (picture_slot[m] == slot || (!model.view_done(m) && model.references[model.view_slot[m]][slot]))
            slot = -1;
      end
      references = 0;
      for (int m = 0; m < 4; m++)
        if (m != view && tools.chance(50))
          references[picture_slot[m]] = 1;
      for (int s = 0; s < slot_count; s++)
        if (model.described[s] && !model.complete[s] && model.references[s][slot])
          tools.mark_complete(tools.random_range(0, 3), s);
      if (model.described[slot] && !model.complete[slot])
        tools.mark_complete(tools.random_range(0, 3), slot);
      wait_writes();
      wait_cycles(10);
      tools.describe(slot, view, tools.random_range(1, 9), references);
      picture_slot[view] = slot;
      wait_cycles(tools.random_range(0, 40));
      if (round % 6 == 5) begin
        wait_config();
        for (int s = 0; s < slot_count; s++)
          if (model.described[s] && !model.complete[s] && tools.chance(50))
            tools.mark(tools.random_range(0, 3), s, tools.random_range(1, model.height[s]));
        wait_writes();
        wait_cycles(20);
        for (int s = 0; s < slot_count; s++)
          tools.status_request(16 + s);
        wait_config();
      end
    end
    for (int p = 0; p < port_count; p++)
      job_ready_percent[p] = 100;
    wait_config();
    wait_cycles(100);
    for (int p = 0; p < port_count; p++)
      if (!model.view_done(p))
        tools.fail($sformatf("view %0d did not issue all its rows", p));

    // every view waits for a stalled view whose picture it references
    for (int s = 0; s < slot_count; s++)
      if (model.described[s] && !model.complete[s])
        tools.mark_complete(tools.random_range(0, 3), s);
    wait_writes();
    wait_cycles(2100);
    cfg_gap_percent = 0;
    for (int slow = 0; slow < 4; slow++) begin
      int reference;
      reference = 4 * slow;
      job_ready_percent[slow] = 0;
      tools.describe(reference, slow, 3, 16'h0000);
      for (int k = 1; k < 4; k++)
        tools.describe(reference + k, (slow + k) % 4, 3, 16'h1 << reference);
      wait_config();
      wait_cycles(60);
      job_ready_percent[slow] = 50;
      wait_views();
      for (int k = 0; k < 4; k++)
        tools.mark_complete(tools.random_range(0, 3), reference + k);
      wait_writes();
    end

    // slowest pending consumer of each slot, consumers at different rows
    tools.describe(12, 0, 4, 16'h0000);
    tools.describe(0, 1, 16, 16'h0000);
    tools.describe(3, 2, 4, 16'h0000);
    tools.describe(6, 3, 4, 16'h0000);
    tools.describe(4, 0, 2, 16'h0000);
    tools.describe(10, 1, 64, 16'h1008);
    tools.describe(13, 2, 64, 16'h1040);
    tools.describe(8, 3, 64, 16'h0001);
    tools.describe(15, 0, 64, 16'h0001);
    tools.describe(5, 1, 64, 16'h0001);
    tools.describe(1, 2, 64, 16'h0008);
    tools.describe(14, 3, 64, 16'h0008);
    tools.describe(9, 0, 64, 16'h0008);
    tools.describe(2, 1, 64, 16'h0040);
    tools.describe(11, 2, 64, 16'h0040);
    wait_config();
    tools.mark(0, 10, 20);
    tools.mark(1, 13, 33);
    tools.mark(2, 8, 30);
    tools.mark(3, 15, 12);
    tools.mark(0, 5, 40);
    tools.mark(1, 1, 9);
    tools.mark(2, 14, 4);
    tools.mark(3, 9, 17);
    tools.mark(0, 2, 7);
    tools.mark(1, 11, 7);
    wait_writes();
    wait_cycles(20);
    for (int s = 0; s < slot_count; s++)
      tools.status_request(16 + s);
    wait_config();

    // slot 0 has its slowest consumer on row 12, so with margin 1 a write
    // replaces its row 0 pair and keeps the row 11 pair of the same set
    begin
      int port;
      int key;
      int low_x;
      int low_y;
      int high_x;
      int high_y;
      int other_x;
      int other_y;
      low_x = 2 * tools.random_range(0, 39);
      low_y = tools.random_range(0, 15);
      key = tools.set_key(0, 0, low_x, low_y);
      tools.find_pair(0, 0, key / 64, key % 64, 0, 79, 176, 191, high_x, high_y);
      tools.find_pair(4, 0, key / 64, key % 64, 0, 79, 0, 15, other_x, other_y);
      if (model.is_protected(0, 0, low_y) || !model.is_protected(0, 0, high_y))
        tools.fail("bench: rows 0 and 11 of slot 0 are not split by the protection");
      port = tools.random_range(0, 3);
      tools.write_pair(port, 0, 0, low_x, low_y);
      tools.write_pair(port, 0, 0, high_x, high_y);
      tools.write_pair(port, 4, 0, other_x, other_y);
      wait_writes();
      tools.mark_complete(port, 0);
      tools.mark_complete(port, 4);
      wait_writes();
      wait_cycles(10);
      tools.read(tools.random_range(0, 3), 0, 0, high_x, high_y, 2, 1);
      wait_reads();
      tools.read(tools.random_range(0, 3), 4, 0, other_x, other_y, 2, 1);
      wait_reads();
      tools.read(tools.random_range(0, 3), 0, 0, low_x, low_y, 2, 1);
      wait_reads();
      if (tools.reads_of(0, 0, high_x, high_y) != 0)
        tools.fail($sformatf("protected pair x %0d y %0d of slot 0 was replaced", high_x, high_y));
      if (tools.reads_of(4, 0, other_x, other_y) != 0 || tools.reads_of(0, 0, low_x, low_y) != 1)
        tools.fail($sformatf("a write did not replace the unprotected pair x %0d y %0d of slot 0 (its set holds row 11 and row 0)",
                             low_x, low_y));
    end
    for (int s = 0; s < slot_count; s++)
      if (model.described[s] && !model.complete[s])
        tools.mark_complete(tools.random_range(0, 3), s);
    wait_quiet();
  endtask

  // configuration parser and status
  task automatic test_parser();
    bit [7:0] bytes [$];
    int length;
    cfg_gap_percent = 50;
    sts_ready_percent = 40;

    // short packets alternate with good ones
    for (int n = 0; n < 6; n++) begin
      bytes.delete();
      length = tools.random_range(1, 5);
      for (int k = 0; k < length; k++)
        bytes.push_back(k == 0 ? 8'h03 : 8'(tools.random32()));
      tools.send_packet(bytes);
      bytes.delete();
      tools.header(bytes, 8'h03);
      tools.send_packet(bytes);
      case (n)
        0: tools.describe(n, n % 4, n + 1, 16'h0000);
        1: tools.settings(2);
        2: tools.status_request(16);
        3: begin
          bytes.delete();
          tools.header(bytes, 8'h03);
          bytes.push_back(8'h11);
          bytes.push_back(8'h00);
          for (int k = 0; k < 9; k++)
            bytes.push_back(tools.random32());
          tools.send_packet(bytes);
          status_entries.push_back(-1);
        end
        4: tools.describe(n, n % 4, 3, 16'h0001);
        default: begin
          bytes.delete();
          tools.header(bytes, 8'h03);
          bytes.push_back(8'h14);
          bytes.push_back(8'h00);
          for (int k = 0; k < 25; k++)
            bytes.push_back(tools.random32());
          tools.send_packet(bytes);
          status_entries.push_back(-1);
        end
      endcase
    end
    wait_config();

    // a description one byte short, one with extra bytes, an unknown type
    bytes.delete();
    tools.header(bytes, 8'h01);
    bytes.push_back(8'h07);
    bytes.push_back(8'h05);
    for (int k = 0; k < 23; k++)
      bytes.push_back(tools.random32());
    tools.send_packet(bytes);
    bytes.delete();
    tools.header(bytes, 8'h01);
    bytes.push_back(8'h18);
    bytes.push_back(8'h02);
    for (int k = 0; k < 4; k++)
      bytes.push_back(8'h00);
    for (int k = 0; k < 2; k++)
      bytes.push_back(8'h00);
    for (int k = 0; k < 12; k++)
      bytes.push_back(k % 4 == 3 ? 8'h20 + k / 4 : 8'h00);
    for (int k = 0; k < 6; k++)
      bytes.push_back(k % 2 == 0 ? 8'h10 : 8'h00);
    for (int k = 0; k < 9; k++)
      bytes.push_back(tools.random32());
    tools.send_packet(bytes);
    bytes.delete();
    tools.header(bytes, 8'h07);
    for (int k = 0; k < 20; k++)
      bytes.push_back(tools.random32());
    tools.send_packet(bytes);
    bytes.delete();
    tools.header(bytes, 8'h00);
    bytes.push_back(8'h10);
    bytes.push_back(8'h00);
    tools.send_packet(bytes);
    for (int s = 0; s < slot_count; s++)
      tools.status_request(16 + s);
    wait_config();

    // a header-only packet right before a short one and a good one
    sts_ready_percent = 100;
    cfg_gap_percent = 0;
    bytes.delete();
    tools.header(bytes, 8'h03);
    tools.send_packet(bytes);
    bytes.delete();
    tools.header(bytes, 8'h03);
    bytes.push_back(8'h10);
    tools.send_packet(bytes);
    bytes.delete();
    tools.header(bytes, 8'h02);
    tools.send_packet(bytes);
    tools.settings(1);
    bytes.delete();
    tools.header(bytes, 8'h03);
    tools.send_packet(bytes);
    tools.status_request(17);
    wait_config();

    // unknown indexes and word 0
    tools.status_request(1);
    tools.status_request(15);
    tools.status_request(32);
    tools.status_request(255);
    tools.status_request(0, 0, 0);
    wait_config();

    // marks and the words that show them
    tools.describe(8, 1, 5, 16'h0011);
    tools.describe(9, 2, 4, 16'h0101);
    tools.describe(10, 3, 2, 16'h0300);
    config_barrier(10);
    tools.mark(0, 8, 2);
    tools.mark(1, 9, 3);
    tools.mark(2, 0, 1);
    tools.mark(3, 9, 1);
    wait_writes();
    wait_cycles(20);
    for (int s = 0; s < slot_count; s++)
      tools.status_request(16 + s);
    wait_config();
    tools.mark(0, 9, 100);
    tools.mark(1, 10, 2);
    wait_writes();
    wait_cycles(20);
    for (int s = 0; s < slot_count; s++)
      tools.status_request(16 + s);
    wait_config();

    // a new picture in a slot clears its rows
    tools.describe(9, 2, 6, 16'h0000);
    wait_config();
    wait_cycles(20);
    tools.status_request(16 + 9);
    wait_config();

    // sticky read_error and its clear
    tools.mark(2, 8, 5);
    wait_quiet();
    memory_error_percent = 100;
    memory_latency_min = 2;
    memory_latency_max = 6;
    tools.read(0, 8, 0, 4, 4, 1, 1);
    wait_quiet();
    memory_error_percent = 0;
    sts_ready_percent = 30;
    tools.status_request(0, 0, 0);
    tools.status_request(0, 1, 0);
    tools.status_request(0, 0, 0);
    tools.status_request(0, 1, 0);
    wait_config();

    // a held status word is dropped by a core reset
    sts_ready_percent = 0;
    tools.status_request(18);
    wait_cycles(30);
    if (cfg_sts_valid !== 1'b1)
      tools.fail("no status word after a status request");
    pulse_reset(1, 0, tools.minimum_reset_ns());
    sts_ready_percent = 100;
    wait_core_ready();
    wait_cycles(10);
    if (cfg_sts_valid !== 1'b0)
      tools.fail("a status word survived a core reset");

    // so is the payload of a packet without its last beat
    bytes.delete();
    tools.header(bytes, 8'h01);
    bytes.push_back(8'h0c);
    bytes.push_back(8'h04);
    for (int k = 0; k < 8; k++)
      bytes.push_back(8'h00);
    tools.send_packet(bytes);
    cfg_queue[0][144] = 1'b0;
    wait_cycles(30);
    pulse_reset(1, 0, tools.minimum_reset_ns());
    tools.status_request(16 + 12);
    tools.status_request(0, 0, 0);
    wait_config();
    tools.describe(12, 0, 2, 16'h0000);
    config_barrier(12);
  endtask

  // resets
  task automatic setup_slot(int slot, int view, int consumer, int rows_written = 0);
    tools.describe(slot, view, 2, 16'h0000);
    tools.describe(consumer, (view + 1) % 4, 2, 16'h1 << slot);
    config_barrier(consumer);
    if (rows_written > 0) begin
      tools.write_region(slot, 0, 0, 7, 0, rows_written - 1);
      wait_writes();
    end
    tools.mark(0, slot, 2);
    wait_writes();
    wait_cycles(10);
  endtask

  task automatic random_traffic(int slot, int cycles);
    for (int c = 0; c < cycles; c++) begin
      if (tools.chance(20))
        tools.read(tools.random_range(0, 3), slot, tools.random_range(0, 2), tools.random_range(0, 60), tools.random_range(0, 30), tools.random_range(1, 4), tools.random_range(1, 8));
      if (tools.chance(5))
        tools.write_pair(tools.random_range(0, 3), (slot + 1) % 16, 0, 2 * tools.random_range(0, 30), tools.random_range(0, 15));
      @(posedge core_clk);
    end
  endtask

  task automatic test_resets();
    int reads_before;
    memory_latency_min = 4;
    memory_latency_max = 30;
    memory_gap_percent = 10;
    arready_percent = 80;

    // core reset with reads outstanding on AXI
    setup_slot(0, 0, 1, 4);
    tools.read(0, 0, 0, 0, 0, 4, 4);
    wait_quiet();
    memory_hold = 1;
    reads_before = ar_total;
    for (int p = 0; p < port_count; p++)
      tools.read(p, 0, 0, 20 + 8 * p, 2 * p, 4, 2);
    wait_ar(reads_before + 4);
    wait_cycles(10);
    pulse_reset(1, 0, tools.minimum_reset_ns());
    tools.describe(0, 0, 2, 16'h0000);
    tools.read(0, 0, 0, 20, 0, 2, 1);
    tools.read(1, 0, 0, 0, 0, 2, 2);
    tools.write_pair(2, 2, 0, 6, 1);
    config_barrier(0);
    tools.mark(0, 0, 2);
    wait_cycles(100);
    memory_hold = 0;
    wait_quiet();
    if (tools.reads_of(0, 0, 0, 0) < 1)
      tools.fail("a line cached before a core reset hit after it");

    // reads after a core reset wait for a new description and mark
    reads_before = ar_total;
    pulse_reset(1, 0, tools.minimum_reset_ns());
    for (int p = 0; p < port_count; p++)
      tools.read(p, 0, p % 3, 4 * p, 2 * p, 2, 2);
    wait_cycles(150);
    if (ar_total != reads_before || tools.requests_left() != 4) begin
      tools.report_outstanding();
      tools.fail($sformatf("reads went through the gate after a core reset with no description (%0d memory reads, %0d requests left)",
                           ar_total - reads_before, tools.requests_left()));
    end
    setup_slot(0, 0, 1);
    wait_quiet();

    // fabric reset with reads outstanding
    setup_slot(2, 1, 3, 4);
    memory_hold = 1;
    reads_before = ar_total;
    for (int p = 0; p < port_count; p++)
      tools.read(p, 2, p % 3, 30 + 4 * p, 3 * p, 4, 3);
    tools.read(0, 3, 0, 0, 20, 1, 1);
    wait_ar(reads_before + 8);
    memory_hold = 0;
    wait_cycles(tools.random_range(0, 8));
    pulse_reset(0, 1, tools.minimum_reset_ns());
    tools.read(1, 2, 0, 0, 0, 4, 4);
    wait_cycles(60);
    tools.write_region(3, 0, 0, 3, 16, 31);
    wait_writes();
    tools.mark(1, 3, 2);
    wait_quiet();
    if (tools.reads_of(2, 0, 0, 0) != 0)
      tools.fail("a line cached before a fabric reset was read from memory after it");

    // both resets together
    memory_hold = 1;
    for (int p = 0; p < port_count; p++)
      tools.read(p, 2, 0, 40 + 4 * p, 10, 4, 2);
    wait_cycles(40);
    pulse_reset(1, 1, tools.minimum_reset_ns());
    memory_hold = 0;
    setup_slot(2, 1, 3);
    for (int p = 0; p < port_count; p++)
      tools.read(p, 2, 0, 40 + 4 * p, 10, 4, 2);
    wait_quiet();

    // random start states
    for (int round = 0; round < 6; round++) begin
      int kind;
      setup_slot(4 + round, round % 4, 12 + round % 4);
      fork
        random_traffic(4 + round, tools.random_range(20, 200));
      join_none
      wait_cycles(tools.random_range(10, 150));
      kind = tools.random_range(0, 2);
      pulse_reset(kind != 1, kind != 0, tools.minimum_reset_ns() + (round == 5 ? 7.3 : 0.0));
      wait_cycles(220);
      if (kind != 1)
        setup_slot(4 + round, round % 4, 12 + round % 4);
      wait_quiet();
      for (int p = 0; p < port_count; p++)
        tools.read(p, 4 + round, 0, 2 * tools.random_range(0, 20), tools.random_range(0, 20), 3, 3);
      wait_quiet();
    end
    resets_between_beats();
  endtask

  // reads held on AXI past a core reset, and a fabric reset between beats
  task automatic resets_between_beats();
    int bank;
    int used [$];
    int x [4];
    int y [4];
    int pair_reads [4];
    int reads_before;
    int waited;
    memory_latency_min = 1;
    memory_latency_max = 1;
    memory_gap_percent = 0;
    arready_percent = 100;
    pulse_reset(1, 0, tools.minimum_reset_ns());
    setup_slot(0, 0, 1);
    bank = tools.random_range(0, 3);
    for (int k = 0; k < 4; k++) begin
      tools.find_pair(0, 0, bank, -1, 2 * tools.random_range(0, 30), 79, tools.random_range(0, 16), 31, x[k], y[k], used);
      used.push_back(tools.set_key(0, 0, x[k], y[k]));
    end
    memory_hold = 1;
    reads_before = ar_total;
    for (int k = 0; k < 4; k++)
      tools.read(k, 0, 0, x[k], y[k], 2, 1);
    wait_ar(reads_before + 4);
    wait_cycles(10);
    pulse_reset(1, 0, tools.minimum_reset_ns());
    setup_slot(0, 0, 1);
    reads_before = ar_total;
    tools.find_pair(0, 0, bank, -1, 2 * tools.random_range(0, 30), 79, 0, 31, x[0], y[0]);
    pair_reads[0] = tools.reads_of(0, 0, x[0], y[0]);
    tools.read(tools.random_range(0, 3), 0, 0, x[0], y[0], 2, 1);
    wait_cycles(100);
    if (ar_total != reads_before || tools.requests_left() != 1)
      tools.fail($sformatf("a miss of bank %0d after a core reset was read or returned while every ID of the bank still owed beats", bank));
    memory_hold = 0;
    wait_quiet();
    if (tools.reads_of(0, 0, x[0], y[0]) != pair_reads[0] + 1)
      tools.fail("a miss raised right after a core reset was not read from memory once");

    // a fabric reset after beat 0 of two reads
    used.delete();
    used.push_back(tools.set_key(0, 0, x[0], y[0]));
    memory_hold_beat1 = 1;
    reads_before = ar_total;
    for (int k = 0; k < 2; k++) begin
      tools.find_pair(0, 0, tools.random_range(0, 3), -1, 2 * tools.random_range(0, 30), 79, 0, 31, x[k], y[k], used);
      used.push_back(tools.set_key(0, 0, x[k], y[k]));
      pair_reads[k] = tools.reads_of(0, 0, x[k], y[k]);
      tools.read(2 + k, 0, 0, x[k], y[k], 2, 1);
    end
    wait_ar(reads_before + 2);
    waited = 0;
    while (memory_reads.size() != 2 || memory_reads[0].beat != 1 || memory_reads[1].beat != 1) begin
      @(posedge core_clk);
      waited++;
      if (waited > 500)
        hang("beat 0 of two reads was not taken");
    end
    wait_cycles(tools.random_range(0, 6));
    pulse_reset(0, 1, tools.minimum_reset_ns());
    memory_hold_beat1 = 0;
    wait_quiet();
    for (int k = 0; k < 2; k++)
      if (tools.reads_of(0, 0, x[k], y[k]) != pair_reads[k] + 2)
        tools.fail($sformatf("a read cut by a fabric reset between its beats was read %0d times",
                             tools.reads_of(0, 0, x[k], y[k]) - pair_reads[k]));
  endtask

  // reset edge swept across one crossing
  task automatic test_reset_sweep();
    longint issued;
    int port;
    memory_latency_min = 1;
    memory_latency_max = 1;
    memory_gap_percent = 0;
    arready_percent = 100;
    setup_slot(0, 0, 1);
    for (int step = 0; step < 28; step++) begin
      int kind;
      kind = step % 3;
      port = step % 4;
      issued = accepted_requests[port];
      tools.read(port, 0, 0, 2 * tools.random_range(0, 60) + 1, tools.random_range(0, 31), 2, 1);
      while (accepted_requests[port] == issued)
        @(posedge core_clk);
      wait_cycles(step);
      pulse_reset(kind != 1, kind != 0, tools.minimum_reset_ns());
      tools.read((step + 1) % 4, 0, 0, 2 * tools.random_range(0, 60), tools.random_range(0, 31), 1, 1);
      if (kind != 1)
        setup_slot(0, 0, 1);
      wait_quiet();
    end
  endtask

  // lone lines
  task automatic test_unpaired();
    longint writes_start;
    longint window_start;
    int paired_rate;
    int lone_rate;
    tools.describe(0, 0, 8, 16'h0000);
    tools.describe(1, 1, 8, 16'h0000);
    config_barrier(1);

    window_start = core_cycle;
    writes_start = written_lines;
    for (int y = 0; y < 64; y++)
      for (int x = 0; x < 48; x += 2)
        tools.write_pair(y % 4, 0, 0, x, y);
    wait_writes();
    paired_rate = (written_lines - writes_start) * 1000 / (core_cycle - window_start);

    lone_writes_allowed = 1;
    window_start = core_cycle;
    writes_start = written_lines;
    for (int y = 0; y < 64; y++)
      for (int x = 0; x < 48; x += 2)
        tools.write_line(y % 4, 1, 0, x + (y / 4) % 2, y);
    wait_writes();
    lone_rate = (written_lines - writes_start) * 1000 / (core_cycle - window_start);
    lone_writes_allowed = 0;
    $display("FIGURE paired_write_lines_per_kcycle %0d", paired_rate);
    $display("FIGURE lone_write_lines_per_kcycle %0d", lone_rate);
    if (lone_rate * 4 > paired_rate * 3)
      tools.fail($sformatf("lone lines were written at %0d a kcycle against %0d for pairs", lone_rate, paired_rate));

    tools.mark(0, 0, 4);
    tools.mark(1, 1, 4);
    wait_writes();
    for (int k = 0; k < 48; k++)
      tools.read(k % 4, k % 2, 0, tools.random_range(0, 44), tools.random_range(0, 56), tools.random_range(1, 4), tools.random_range(1, 8));
    wait_quiet();
  endtask

  // reads of higher ports beside a lower port's misses in one bank
  task automatic test_read_turns();
    bit [47:0] stream [$];
    int miss_x [$];
    int miss_y [$];
    int hit_x;
    int hit_y;
    int round;
    int waited;
    memory_latency_min = 60;
    memory_latency_max = 60;

    // slot 1 is unreferenced, so every read of it misses
    tools.describe(1, 0, 8, 16'h0000);
    tools.describe(2, 1, 1, 16'h0000);
    tools.describe(3, 2, 1, 16'h0004);
    config_barrier(3);
    tools.find_pair(2, 1, 3, -1, 0, 39, 0, 7, hit_x, hit_y);
    tools.write_pair(0, 2, 1, hit_x, hit_y);
    wait_writes();
    tools.mark_complete(0, 1);
    tools.mark_complete(0, 2);
    wait_quiet();
    for (int y = 0; y < 16; y++)
      for (int x = 0; x < 40; x += 2)
        if (tools.bank_of(1, 1, x, y) == 3) begin
          if (stream.size() < 8)
            stream.push_back(tools.request_word(1, 1, x, y, 1, 1));
          else begin
            miss_x.push_back(x + tools.random_range(0, 1));
            miss_y.push_back(y);
          end
        end

    // each lower port streams misses while one higher port sends a miss and a hit
    round = 0;
    for (int stream_port = 0; stream_port < 3; stream_port++)
      for (int victim = stream_port + 1; victim < port_count; victim++) begin
        traffic_on = 1;
        fork
          automatic int port = stream_port;
          keep_reading(port, 2, stream);
        join_none
        wait_cycles(300);
        slowest_read[stream_port] = 0;
        slowest_read[victim] = 0;
        tools.read(victim, 1, 1, miss_x[round], miss_y[round], 1, 1);
        tools.read(victim, 2, 1, hit_x + round % 2, hit_y, 1, 1);
        waited = 0;
        while (!tools.port_idle(victim) && waited < 1500) begin
          @(posedge core_clk);
          waited++;
        end
        traffic_on = 0;
        wait_reads();
        $display("stream on port %0d: slowest read %0d cycles, port %0d beside it %0d cycles",
                 stream_port, slowest_read[stream_port], victim, slowest_read[victim]);
        if (slowest_read[victim] > 500)
          tools.fail($sformatf("port %0d waited %0d cycles for reads of bank 3 while port %0d streamed misses there",
                               victim, slowest_read[victim], stream_port));
        round++;
      end
  endtask

  // line writes and a mark of a slot's earlier picture still in the intakes when the slot is described again
  task automatic test_redescribe();
    redescribe_round(0);
    redescribe_round(1);
    consumer_mark_round();
  endtask

  // A read released too early is never counted as returned and the run then hangs,
  // so the round with the old mark goes second.
  task automatic redescribe_round(bit old_mark);
    int used [$];
    int line_x [3];
    int line_y [3];
    int pair_reads [3];
    int first;

    // After a core reset each bank grants only its sweep until 64 sweep grants follow the last
    // description, so every line and mark taken meanwhile is still in its intake when slot 5 is described again.
    pulse_reset(1, 0, tools.minimum_reset_ns());
    wait_core_ready();
    tools.describe(5, 3, 2, 16'h0000);
    config_barrier(5);
    for (int k = 0; k < 3; k++) begin
      tools.find_pair(5, 0, 1, -1, 2, 39, (k == 0) ? 0 : 16, (k == 0) ? 15 : 31, line_x[k], line_y[k], used);
      used.push_back(tools.set_key(5, 0, line_x[k], line_y[k]));
    end
    if (old_mark) begin
      tools.write_pair(0, 5, 0, line_x[0], line_y[0]);
      tools.mark(0, 5, 1);
    end
    tools.write_pair(2, 5, 0, line_x[1], line_y[1]);
    tools.write_pair(2, 5, 0, line_x[2], line_y[2]);
    wait_writes();
    tools.mark(1, 5, 2);
    wait_writes();
    wait_cycles(4);
    config_barrier(5);
    if (!model.complete[5])
      tools.fail("bench: slot 5 is not complete before it is described again");

    // the new picture is one CTB row high and gets its own mark only later
    tools.describe(5, 3, 1, 16'h0000, 1);
    config_barrier(5);
    tools.read(0, 5, 0, 0, 4, 2, 1);
    wait_cycles(400);
    config_barrier(5);
    if (tools.requests_left() != 1)
      tools.fail("a read of the new picture in slot 5 returned before the picture's own mark");
    for (int y = 0; y < 16; y++)
      tools.write_pair(3, 5, 0, 0, y);
    wait_writes();
    tools.mark(3, 5, 1);
    wait_reads();

    // the old pairs' coordinates, past the new picture's bottom for the row 1 pairs
    first = old_mark ? 0 : 1;
    for (int k = first; k < 3; k++) begin
      pair_reads[k] = tools.reads_of(5, 0, line_x[k], line_y[k]);
      tools.read(k + 1, 5, 0, line_x[k], line_y[k], 2, 1);
    end
    wait_quiet();
    for (int k = first; k < 3; k++)
      if (tools.reads_of(5, 0, line_x[k], line_y[k]) != pair_reads[k] + 1)
        tools.fail($sformatf("pair x %0d y %0d of the new picture in slot 5 was read from memory %0d times, expected once",
                             line_x[k], line_y[k], tools.reads_of(5, 0, line_x[k], line_y[k]) - pair_reads[k]));
  endtask

  // Slot 5 is the only consumer of slot 4. Its last mark waits in port 0's intake behind a pair that the
  // clearing banks hold, and a description of slot 5 arrives meanwhile and waits for view 2. The mark is
  // applied before the description is taken, which leaves slot 4 unreferenced, and its fills are then not cached.
  task automatic consumer_mark_round();
    longint barrier_cycle;
    int pair_reads;

    pulse_reset(1, 0, tools.minimum_reset_ns());
    wait_core_ready();
    job_ready_percent[2] = 0;
    tools.describe(4, 0, 1, 16'h0000);
    tools.describe(5, 1, 2, 16'h0010);
    tools.describe(6, 2, 1, 16'h0000);
    config_barrier(6);
    barrier_cycle = core_cycle;
    tools.mark_complete(3, 4);
    tools.write_pair(0, 5, 0, 8, 3);
    tools.mark(0, 5, 2);
    wait_writes();
    tools.describe(5, 2, 1, 16'h0000, 1);
    while (cfg_queue.size() > 0 || cfg_valid)
      @(posedge core_clk);
    if (core_cycle - barrier_cycle > 60)
      tools.fail($sformatf("bench: the description of slot 5 came %0d cycles after the barrier, too late for the banks' clearing",
                           core_cycle - barrier_cycle));

    // the pair and the mark go in once the clearing ends
    wait_cycles(300);
    if (cfg_ready !== 1'b0)
      tools.fail("bench: the description of slot 5 did not wait for view 2");
    pair_reads = tools.reads_of(4, 0, 20, 2);
    tools.read(1, 4, 0, 20, 2, 2, 1);
    wait_reads();
    tools.read(2, 4, 0, 20, 2, 2, 1);
    wait_reads();
    if (tools.reads_of(4, 0, 20, 2) != pair_reads + 2)
      tools.fail($sformatf("a pair of slot 4 was cached (%0d memory reads, expected 2) after the mark that completed its only consumer, slot 5, which was in a write intake while a description of slot 5 waited",
                           tools.reads_of(4, 0, 20, 2) - pair_reads));

    job_ready_percent[2] = 100;
    wait_config();
    check_late_fill(stepping_b0);
    tools.mark_complete(1, 5);
    wait_quiet();
  endtask

  // a port's block reads beside three ports that read one bank only
  task automatic test_busy_bank();
    bit [47:0] narrow [$];
    bit [47:0] blocks [$];
    tools.describe(0, 0, 1, 16'h0000);
    tools.describe(1, 1, 4, 16'h0001);
    config_barrier(1);
    tools.write_region(0, 0, 0, 7, 0, 15);
    wait_writes();
    tools.mark_complete(0, 0);
    wait_quiet();
    for (int y = 0; y < 16; y++)
      for (int x = 0; x < 8; x++)
        if (tools.bank_of(0, 0, x, y) == 3)
          narrow.push_back(tools.request_word(0, 0, x, y, 1, 1));
    for (int y = 0; y < 16; y += 8)
      for (int x = 0; x < 8; x += 4)
        blocks.push_back(tools.request_word(0, 0, x, y, 4, 8));

    traffic_on = 1;
    for (int p = 0; p < port_count; p++)
      fork
        automatic int port = p;
        if (port < 3)
          keep_reading(port, 3, narrow);
        else
          keep_reading(port, 2, blocks);
      join_none
    wait_cycles(3000);
    traffic_on = 0;
    wait_reads();
    $display("slowest reads %0d %0d %0d %0d cycles, %0d blocks on port 3, widest spread from first to last line %0d cycles",
             slowest_read[0], slowest_read[1], slowest_read[2], slowest_read[3], accepted_requests[3], widest_spread[3]);
    if (widest_spread[3] > 150)
      tools.fail($sformatf("a block read of port 3 waited %0d cycles from its first line to its last beside three ports reading bank 3",
                           widest_spread[3]));
    if (ar_total != 0)
      tools.fail($sformatf("%0d memory reads for cached lines", ar_total));
    tools.mark_complete(0, 1);
  endtask

  // reads of bank 3 timed on port 0
  int held_reads;
  int detoured_reads;
  // The one-line misses of banks 0 to 2, with an entry for each bank: with three entries, sign-off's simulator
  // pushed a word given to one entry into the others as well, so that every queue held misses of every bank.
  bit [47:0] misses [4][$];
  longint longest_wait;
  int longest_grants;
  int waits_over;

  // Port 0 reads pairs of bank 3 beside port 1, which reads pairs there, and port 3, which writes pairs there. Between
  // them port 0 streams one-line misses at odd x through banks 0, 1 and 2, which it shows in the cycles after bank 3
  // closes on another requester. Memory returns beat 1 of a miss only after port 1 receives a pair, which keeps
  // the fills in step with the grants of bank 3. For the test the fabric clock runs at the core clock's period, so
  // that the crossing keeps one phase; it is restored at the end. The agent settings that the test relies on are
  // set here, since a test chained before it may have changed them. Some reads must see a miss of port 0 reach
  // memory while they wait, or the misses did not pass the held read and the wait was not tried.
  task automatic test_detour_wait();
    int limit = 42;
    int rounds = 50;
    int detour_misses;
    bit [47:0] pairs [$];
    int sent = 0;
    int reads_before;
    real fab_half_before = fab_half_ns;
    if (!$value$plusargs("detour_misses=%d", detour_misses))
      detour_misses = 40;
    fab_half_ns = period_ns / 2.0;
    request_gap_percent = 0;
    write_gap_percent = 0;
    write_period = 0;
    memory_gap_percent = 0;
    arready_percent = 100;
    memory_error_percent = 0;
    memory_latency_min = 4;
    memory_latency_max = 4;

    // slot 0 is protected by slot 1, and slot 2 is unreferenced, so every read of it misses
    tools.describe(0, 0, 1, 16'h0000);
    tools.describe(1, 1, 4, 16'h0001);
    tools.describe(2, 2, 8, 16'h0000);
    config_barrier(2);
    tools.write_region(0, 0, 0, 15, 0, 15);
    wait_writes();
    tools.mark_complete(0, 0);
    tools.mark_complete(0, 2);
    wait_quiet();
    for (int y = 0; y < 16; y++)
      for (int x = 0; x < 16; x += 2)
        if (tools.bank_of(0, 0, x, y) == 3)
          pairs.push_back(tools.request_word(0, 0, x, y, 2, 1));
    for (int b = 0; b < 4; b++)
      misses[b].delete();
    for (int y = 0; y < 64; y++)
      for (int x = 1; x < 64; x += 2)
        if (tools.bank_of(2, 0, x, y) != 3)
          misses[tools.bank_of(2, 0, x, y)].push_back(tools.request_word(2, 0, x, y, 1, 1));

    held_reads = 0;
    detoured_reads = 0;
    longest_wait = 0;
    longest_grants = 0;
    waits_over = 0;
    traffic_on = 1;
    memory_paced = 1;
    fork
      keep_reading(1, 3, pairs);
      write_bank_pairs(3, 1, 3);
      pace_memory();
      time_held_reads(limit);
    join_none

    // Each read of bank 3 goes out once every earlier miss has reached memory, so that it is the only operation
    // in the block walker when it is taken, and its wait starts three cycles after that.
    reads_before = ar_total;
    for (int r = 0; r <= rounds; r++) begin
      for (int k = 0; k < detour_misses; k++) begin
        while (request_queue[0].size() >= 2)
          @(posedge core_clk);
        request_queue[0].push_back(misses[sent % 3][(sent / 3) % misses[sent % 3].size()]);
        sent++;
        @(posedge core_clk);
      end
      if (r == rounds)
        break;
      while (ar_total < reads_before + sent || request_queue[0].size() > 0 || held_reads < r)
        @(posedge core_clk);
      request_queue[0].push_back(pairs[tools.random_range(0, pairs.size() - 1)]);
    end
    while (!tools.port_idle(0))
      @(posedge core_clk);
    traffic_on = 0;
    wait_cycles(2);
    memory_paced = 0;
    wait_quiet();

    fab_half_ns = fab_half_before;
    $display("%0d reads of bank 3 on port 0, the longest waited %0d cycles for %0d grants of the bank to others, %0d waited over %0d grants, %0d saw a miss of port 0 reach memory meanwhile",
             held_reads, longest_wait, longest_grants, waits_over, limit, detoured_reads);
    $display("FIGURE detour_wait_cycles %0d", longest_wait);
    $display("FIGURE detour_wait_grants %0d", longest_grants);
    if (held_reads != rounds)
      tools.fail($sformatf("bench: %0d of %0d reads of bank 3 on port 0 were timed", held_reads, rounds));
    if (detour_misses > 0 && detoured_reads == 0)
      tools.fail($sformatf("bench: no miss of port 0 reached memory while one of its %0d reads of bank 3 waited", held_reads));
    if (waits_over > 0)
      tools.fail($sformatf("a read of port 0 waited %0d cycles, %0d grants of bank 3 to others, over the limit of %0d grants of the bank (round robin with one fill hold)",
                           longest_wait, longest_grants, limit));
    tools.mark_complete(3, 1);
  endtask

  // pairs of one slot in one bank, written by one port for as long as the traffic runs
  task automatic write_bank_pairs(int port, int slot, int bank);
    int x;
    int y;
    while (traffic_on) begin
      while (write_queue[port].size() < 8) begin
        x = 2 * tools.random_range(0, 39);
        y = tools.random_range(16, 63);
        if (tools.bank_of(slot, 0, x, y) == bank)
          tools.write_pair(port, slot, 0, x, y);
      end
      @(posedge core_clk);
    end
  endtask

  // one beat 1 of memory for each pair that port 1 receives
  task automatic pace_memory();
    while (traffic_on) begin
      @(posedge core_clk);
      if (cp_ret_valid[1] === 1'b1 && cp_ret_index[1] == 0)
        beat1_release = 1;
    end
  endtask

  // A read of slot 0 on port 0 can be granted three cycles after it is taken, and its first line comes five cycles
  // after its grant. Every grant of bank 3 to another requester meanwhile is seen at a port: port 1 receives the
  // first line of a pair five cycles after its grant, and port 3, whose intake is kept full, has its next even line
  // taken in the cycle after each grant.
  task automatic time_held_reads(int limit);
    int cycle = 0;
    int start [16];
    int reads_at_start [16];
    bit open [16];
    int pair_lines [$];
    int even_writes [$];
    int grants;
    while (traffic_on) begin
      @(posedge core_clk);
      cycle++;
      if (cp_ret_valid[1] === 1'b1 && cp_ret_index[1] == 0)
        pair_lines.push_back(cycle);
      if (cp_wr_valid[3] && cp_wr_ready[3] === 1'b1 && !cp_wr_mark[3] && !cp_wr_addr[3][0])
        even_writes.push_back(cycle);
      if (cp_req_valid[0] && cp_req_ready[0] === 1'b1 && cp_req_data[0][26:23] == 0) begin
        start[cp_req_data[0][35:32]] = cycle + 3;
        reads_at_start[cp_req_data[0][35:32]] = ar_total;
        open[cp_req_data[0][35:32]] = 1;
      end
      if (cp_ret_valid[0] === 1'b1 && open[cp_ret_tag[0]]) begin
        int first = start[cp_ret_tag[0]];
        open[cp_ret_tag[0]] = 0;
        grants = pair_lines.find(c) with (c >= first + 5 && c < cycle).size()
                 + even_writes.find(c) with (c >= first + 1 && c < cycle - 4).size();
        held_reads++;
        if (ar_total > reads_at_start[cp_ret_tag[0]])
          detoured_reads++;
        if (grants > limit)
          waits_over++;
        if (grants > longest_grants || (grants == longest_grants && cycle - 5 - first > longest_wait)) begin
          longest_grants = grants;
          longest_wait = cycle - 5 - first;
        end
        while (pair_lines.size() > 0 && pair_lines[0] < first)
          void'(pair_lines.pop_front());
        while (even_writes.size() > 0 && even_writes[0] < first)
          void'(even_writes.pop_front());
      end
    end
  endtask

  // Slot 4 is a consumer of slot 2 on row 3, which leaves row 0 of slot 2 unprotected, and slot 3 has no consumer.
  // A description that references both protects the row 0 pairs of both in the same cycle, slot 2 by its rows and
  // slot 3 by its first consumer. Each round writes a pair of slot 4 into a set that holds a row 0 pair of each, a
  // few cycles before or after such a description (the offset, negative when the write goes first). Placed before
  // the description the write replaces the older pair, and placed after it the write is dropped, so the pair
  // written last must hit whichever slot it belongs to.
  task automatic test_protect_edge();
    int first_offset = -7;
    int last_offset = 2;
    int rounds;
    int used [$];
    int older_slot [$];
    int older_x [$];
    int older_y [$];
    int newer_x [$];
    int newer_y [$];
    int incoming_x [$];
    int incoming_y [$];
    bit older_lost [$];
    request_gap_percent = 0;
    write_gap_percent = 0;
    write_period = 0;
    cfg_gap_percent = 0;
    for (int p = 0; p < port_count; p++)
      job_ready_percent[p] = 100;

    tools.describe(2, 0, 1, 16'h0000);
    tools.describe(3, 1, 1, 16'h0000);
    tools.describe(4, 2, 8, 16'h0004);
    config_barrier(4);

    // a set of its own for each round, the older pair of slot 2 and of slot 3 in turn
    rounds = 2 * (last_offset - first_offset + 1);
    for (int k = 0; k < rounds; k++) begin
      int key;
      int x;
      int y;
      do
        key = tools.random_range(0, 255);
      while (key inside {used});
      used.push_back(key);
      older_slot.push_back(2 + k % 2);
      tools.find_pair(2 + k % 2, 0, key / 64, key % 64, 0, 79, 0, 15, x, y);
      older_x.push_back(x);
      older_y.push_back(y);
      tools.find_pair(3 - k % 2, 0, key / 64, key % 64, 0, 79, 0, 15, x, y);
      newer_x.push_back(x);
      newer_y.push_back(y);
      tools.find_pair(4, 0, key / 64, key % 64, 0, 79, 48, 63, x, y);
      incoming_x.push_back(x);
      incoming_y.push_back(y);
      tools.write_pair(k % 4, 2 + k % 2, 0, older_x[k], older_y[k]);
      tools.write_pair(k % 4, 3 - k % 2, 0, newer_x[k], newer_y[k]);
    end
    wait_writes();
    wait_cycles(10);
    tools.mark_complete(0, 2);
    tools.mark_complete(0, 3);
    tools.mark(0, 4, 3);
    wait_quiet();
    if (model.is_protected(2, 0, 0) || model.is_protected(3, 0, 0))
      tools.fail("bench: row 0 of slots 2 and 3 is protected before the descriptions");

    // Each round starts after the sweep of the last description has ended, because a sweep grant would move
    // the write's grant. Slots 5 to 15 take turns as the consumer, to keep inside the description rate.
    for (int k = 0; k < rounds; k++) begin
      int offset;
      int consumer;
      int port;
      int newer_slot;
      int older_reads;
      int newer_reads;
      offset = first_offset + k / 2;
      consumer = 5 + k % 11;
      port = (k + 1) % 4;
      newer_slot = 5 - older_slot[k];
      older_reads = tools.reads_of(older_slot[k], 0, older_x[k], older_y[k]);
      newer_reads = tools.reads_of(newer_slot, 0, newer_x[k], newer_y[k]);
      wait_cycles(150);
      fork
        begin
          wait_cycles((offset < 0) ? -offset : 0);
          tools.describe(consumer, 3, 1, 16'h000c);
        end
        begin
          wait_cycles((offset > 0) ? offset : 0);
          tools.write_pair(port, 4, 0, incoming_x[k], incoming_y[k]);
        end
      join
      wait_writes();
      wait_config();
      if (!model.is_protected(2, 0, 0) || !model.is_protected(3, 0, 0))
        tools.fail($sformatf("bench: row 0 of slots 2 and 3 is not protected after the description of slot %0d", consumer));

      tools.read(port, newer_slot, 0, newer_x[k], newer_y[k], 2, 1);
      wait_reads();
      tools.read(port, older_slot[k], 0, older_x[k], older_y[k], 2, 1);
      wait_reads();
      if (tools.reads_of(newer_slot, 0, newer_x[k], newer_y[k]) != newer_reads)
        tools.fail($sformatf("pair x %0d y %0d of slot %0d, written into its set after pair x %0d y %0d of slot %0d, was replaced by a pair of slot 4 written at offset %0d from a description of slot %0d that references both",
                             newer_x[k], newer_y[k], newer_slot, older_x[k], older_y[k], older_slot[k], offset, consumer));
      older_lost.push_back(tools.reads_of(older_slot[k], 0, older_x[k], older_y[k]) != older_reads);
      tools.mark_complete(port, consumer);
      wait_quiet();
    end

    // the offsets must reach to either side of the description
    for (int k = 0; k < 2; k++) begin
      if (!older_lost[k])
        tools.fail($sformatf("bench: a pair of slot 4 written at offset %0d from a description did not replace the older pair",
                             first_offset));
      if (older_lost[rounds - 2 + k])
        tools.fail($sformatf("bench: a pair of slot 4 written at offset %0d from a description replaced a protected pair",
                             last_offset));
    end
  endtask

  // one test of a run, which may chain several with a reset of both domains between them
  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "misses": test_misses();
      "gate": test_gate();
      "collide": test_collide();
      "scheduler": test_scheduler();
      "parser": test_parser();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "unpaired": test_unpaired();
      "read_turns": test_read_turns();
      "redescribe": test_redescribe();
      "busy_bank": test_busy_bank();
      "detour_wait": test_detour_wait();
      "protect_edge": test_protect_edge();
      default: tools.fail($sformatf("unknown test %s", name));
    endcase
    wait_quiet();
    if (model.status_due.size() != 0)
      tools.fail("status words still due at the end");
  endtask

  // watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog=%d", limit))
      limit = 100000;
    forever begin
      @(posedge core_clk);
      if (core_cycle > limit)
        hang($sformatf("run still going after %0d core cycles", limit));
    end
  end

  initial begin
    string stepping;
    errors = 0;
    checks_on = 0;
    core_cycle = 0;
    fab_cycle = 0;
    core_flush = 0;
    core_reset_seen = 0;
    traffic_on = 0;
    memory_hold = 0;
    memory_hold_beat1 = 0;
    memory_hold_id = -1;
    memory_beat0_first = 0;
    memory_paced = 0;
    beat1_release = 0;
    lone_writes_allowed = 0;
    pairs_together = 0;
    late_odd_lines = 0;
    request_gap_percent = 0;
    write_gap_percent = 0;
    write_period = 0;
    cfg_gap_percent = 0;
    sts_ready_percent = 100;
    memory_latency_min = 6;
    memory_latency_max = 20;
    memory_gap_percent = 0;
    arready_percent = 100;
    memory_error_percent = 0;
    memory_error_beats = 2'b00;
    ar_total = 0;
    ar_held = 0;
    sts_held = 0;
    returned_lines = 0;
    written_lines = 0;
    completed_requests = 0;
    last_latency = 0;
    for (int p = 0; p < port_count; p++) begin
      job_ready_percent[p] = 100;
      write_tokens[p] = 0;
      accepted_requests[p] = 0;
      slowest_read[p] = 0;
      widest_spread[p] = 0;
      previous_write_open[p] = 0;
      job_held[p] = 0;
      for (int t = 0; t < tag_count; t++) begin
        tag_busy[p][t] = 0;
        outstanding[p][t] = null;
      end
    end
    for (int i = 0; i < slot_count; i++) begin
      ar_busy[i] = 0;
      marks_sent[i] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // the block's queue depth when it is built with another WAIT_DEPTH than 8
    if (!$value$plusargs("wait_depth=%d", wait_depth))
      wait_depth = 8;
    if (!$value$plusargs("stepping=%s", stepping))
      stepping = "a0";
    stepping_b0 = stepping == "b0";
    random_state = 64'h2545f4914f6cdd1d ^ (64'(seed) * 64'h9e3779b97f4a7c15);
    memory_salt = random_state * 3;
    model = new(stepping_b0);
    tools = new();

    start_up();
    first = 0;
    for (int c = 0; c <= test_name.len(); c++)
      if (c == test_name.len() || test_name[c] == ",") begin
        if (first > 0) begin
          pulse_reset(1, 1, tools.minimum_reset_ns());
          wait_core_ready();
        end
        run_test(test_name.substr(first, c - 1));
        first = c + 1;
      end
    stop_run();
  end

endmodule
