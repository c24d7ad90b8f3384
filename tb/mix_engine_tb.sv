// ----------------------------------------------------------------------------
// mix_engine_tb.sv : self-checking testbench of the mixing engine
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module mix_engine_tb;

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int MAX_BEATS   = 32768;
  localparam int MAX_OPS     = 2048;
  localparam int MAX_OUTPUTS = 4096;
  localparam int MAX_REPORTS = 20;

  // Register operation codes and flags
  localparam int OP_WRITE            = 1;
  localparam int OP_READ             = 2;
  localparam int OP_WRITE_RESET      = 3;
  localparam int OP_READ_RESET       = 4;
  localparam int OP_RESET            = 5;
  localparam int OP_WRITE_REGRESET   = 6;
  localparam int OP_END              = 7;
  localparam int OP_SCAN_RESET       = 8;
  localparam int OP_WRITE_EDGE       = 9;
  localparam int OP_WRITE_RESET_DONE = 10;
  localparam int OP_WRITE_RESET_HELD = 11;

  localparam int FLAG_IMMEDIATE      = 1;
  localparam int FLAG_LOAD           = 2;
  localparam int FLAG_OVERRUNS       = 4;

  localparam int BEAT_HELD           = 1;

  // Handshake limits, in reg_clk cycles; a write that rst_n cuts across
  // after the engine has performed it is acknowledged within DONE_ACK_CYCLES
  localparam int ACK_TIMEOUT         = 4000;
  localparam int REGRESET_CAPTURE    = 2;
  localparam int SCAN_PORT_HOLD      = 16;
  localparam int DONE_ACK_CYCLES     = 4;

  // Register clock period in ns
  localparam real REG_PERIOD         = 10.0;

  // First clk edge after the assertion of rst_n at which in_ready and
  // in_epoch must read low: through the synchronizer, and with scan_mode
  // bypassing its two stages
  localparam int READY_LOW_EDGE      = 5;
  localparam int SCAN_READY_LOW_EDGE = 3;

  // Word 0 of each file holds the count; the layouts are those that the
  // case generator writes (seg, flags, time, deadline and payload fields).
  // A LOAD read carries the lower bounds of its fields in place of a value,
  // and their upper bound in place of the mask.
  logic [159:0] beat_words [0:MAX_BEATS];
  logic [239:0] op_words   [0:MAX_OPS];
  logic [79:0]  out_words  [0:MAX_OUTPUTS];

  int beat_count;
  int op_count;
  int out_count;
  longint watchdog_cycles;
  string test;
  string cases;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         in_valid  = 1'b0;
  logic [63:0]  in_data   = '0;
  logic         in_ready;
  logic         in_epoch;
  logic         out_valid;
  logic [4:0]   out_bus;
  logic [23:0]  out_data;
  logic         reg_clk   = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [31:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [271:0] scan_in   = '0;
  logic [271:0] scan_out;

  mix_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .in_epoch  (in_epoch),
    .out_valid (out_valid),
    .out_bus   (out_bus),
    .out_data  (out_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock is asynchronous; its phase is offset from clk.
  // A stretch set while reg_clk is low delays its next rise, once.
  real reg_stretch = 0.0;

  initial begin
    #3.3;
    forever begin
      #(REG_PERIOD / 2.0);
      if (reg_stretch > 0.0) begin
        #(reg_stretch);
        reg_stretch = 0.0;
      end
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0) reg_clk = 1'b0;
    end
  end

  // Time of the latest rising edge of clk, which started cycle_now
  realtime clk_rise = 0.0;

  always @(posedge clk)
    clk_rise = $realtime;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  // Read at a clk edge, cycle_now is the time base of the cycle just ended
  int unsigned cycle_now        = 0;
  int          seg_now          = -1;
  int          release_seg      = -1;
  bit          epoch_armed      = 1'b0;
  bit          checking         = 1'b0;
  int          since_release    = 0;
  int          reset_low_cycles = 0;
  int          out_next         = 0;
  int          out_errors       = 0;
  int          ops_done         = 0;
  int          errors           = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR seg %0d T %0d: %s", seg_now, cycle_now, message);
  endfunction

  // ==========================================================================
  // Engine time as the receiver counts it
  // ==========================================================================

  always @(posedge clk) begin
    if (epoch_armed && in_epoch === 1'b1) begin
      cycle_now   <= 1;
      seg_now     <= seg_now + 1;
      epoch_armed <= 1'b0;
      checking    <= 1'b1;
      if (out_next < out_count && out_seg(out_next) <= seg_now)
        fail($sformatf("outputs of segment %0d missing from entry %0d", out_seg(out_next), out_next));
    end else begin
      cycle_now <= cycle_now + 1;
      if (checking && in_epoch !== 1'b0)
        fail("in_epoch high outside the first cycle after reset");
    end

    if (epoch_armed && rst_n) begin
      since_release++;
      if (since_release == 16)
        fail("no in_epoch within 16 cycles of the end of rst_n");
    end else
      since_release = 0;

    if (!rst_n) begin
      reset_low_cycles++;
      if (reset_low_cycles >= (scan_mode ? SCAN_READY_LOW_EDGE : READY_LOW_EDGE)
          && (in_ready !== 1'b0 || in_epoch !== 1'b0))
        fail($sformatf("in_ready %b and in_epoch %b %0d edges into rst_n, scan_mode %b",
                       in_ready, in_epoch, reset_low_cycles, scan_mode));
    end else
      reset_low_cycles = 0;
  end

  // ==========================================================================
  // Bus outputs
  // ==========================================================================

  function automatic int out_seg(input int n);
    return int'(out_words[n + 1][79:72]);
  endfunction

  bit show_outputs = 1'b0;

  initial
    show_outputs = $test$plusargs("show_outputs");

  always @(posedge clk) begin
    if (checking && show_outputs && out_valid === 1'b1)
      $display("OUTPUT %0d %0d %0d %h", seg_now, cycle_now, out_bus, out_data);
    if (checking) begin
      if (out_valid !== 1'b0) begin
        if (out_next >= out_count || out_seg(out_next) != seg_now
            || out_words[out_next + 1][71:40] != cycle_now) begin
          fail($sformatf("unexpected output, out_valid %b bus %0d", out_valid, out_bus));
        end else begin
          if (out_valid !== 1'b1 || out_bus !== out_words[out_next + 1][36:32]
              || out_data !== out_words[out_next + 1][23:0]) begin
            out_errors++;
            fail($sformatf("output %0d: bus %0d data %h, expected bus %0d data %h",
                           out_next, out_bus, out_data,
                           out_words[out_next + 1][36:32], out_words[out_next + 1][23:0]));
          end
          out_next++;
        end
      end else if (out_next < out_count && out_seg(out_next) == seg_now
                   && out_words[out_next + 1][71:40] == cycle_now) begin
        fail($sformatf("output %0d missing: bus %0d", out_next, out_words[out_next + 1][36:32]));
        out_next++;
      end
    end
  end

  // ==========================================================================
  // Meters as the bus outputs show them
  // ==========================================================================

  // From release 1.4 the meter sees each bus as it leaves, so the codes of
  // METER follow from the out_data seen since the last reset or clear, and
  // a set saturation flag needs a full-scale sample among them. Buses seen
  // under scan_mode are unknown until the next functional reset.
  localparam int BUSES      = 32;
  localparam int CODE_LIMIT = 15;

  int      seen_latest  [BUSES];
  int      seen_peak    [BUSES];
  bit      latest_known [BUSES];
  bit      peak_known   [BUSES];
  realtime last_sample_time = 0.0;
  realtime request_time     = 0.0;
  int      meter_reads      = 0;

  function automatic int meter_code(input logic [23:0] sample);
    logic [22:0] magnitude;
    int          code;
    magnitude = sample[23] ? ~sample[22:0] : sample[22:0];
    code = 0;
    while (code < CODE_LIMIT && !magnitude[22 - code])
      code++;
    return code;
  endfunction

  always @(posedge clk) begin
    if (scan_mode !== 1'b0 || rst_n !== 1'b1) begin
      for (int bus = 0; bus < BUSES; bus++) begin
        seen_latest[bus]  = CODE_LIMIT;
        seen_peak[bus]    = CODE_LIMIT;
        latest_known[bus] = scan_mode === 1'b0;
        peak_known[bus]   = scan_mode === 1'b0;
      end
    end else if (out_valid === 1'b1 && !$isunknown(out_bus)) begin
      int bus;
      int code;
      bus = int'(out_bus);
      last_sample_time = $realtime;
      if ($isunknown(out_data)) begin
        latest_known[bus] = 1'b0;
        peak_known[bus]   = 1'b0;
      end else begin
        code = meter_code(out_data);
        seen_latest[bus]  = code;
        latest_known[bus] = 1'b1;
        if (code < seen_peak[bus])
          seen_peak[bus] = code;
      end
    end
  end

  function automatic bit meter_address(input logic [31:0] addr);
    return addr[31:12] == 20'h0 && addr[11:5] == 7'h04;
  endfunction

  // A METER access is ordered against the bus samples when none came from
  // shortly before its request to its acknowledge
  function automatic void meter_access(input bit write, input logic [31:0] addr,
                                       input logic [31:0] rdata);
    int bus;
    bit ordered;
    if (!meter_address(addr))
      return;
    bus     = int'(addr[4:0]);
    ordered = last_sample_time < request_time - 2.0 * period_ns;
    if (write) begin
      seen_peak[bus]  = CODE_LIMIT;
      peak_known[bus] = ordered;
    end else if (ordered) begin
      meter_reads++;
      if (latest_known[bus] && rdata[3:0] !== 4'(seen_latest[bus]))
        fail($sformatf("METER of bus %0d reads latest %0d, out_data gives %0d",
                       bus, rdata[3:0], seen_latest[bus]));
      if (peak_known[bus] && rdata[7:4] !== 4'(seen_peak[bus]))
        fail($sformatf("METER of bus %0d reads peak %0d, out_data gives %0d",
                       bus, rdata[7:4], seen_peak[bus]));
      if (peak_known[bus] && rdata[8] === 1'b1 && seen_peak[bus] != 0)
        fail($sformatf("METER of bus %0d saturated with no full-scale out_data, peak %0d",
                       bus, seen_peak[bus]));
    end
  endfunction

  // ==========================================================================
  // Sample beats
  // ==========================================================================

  int beats_done = 0;
  longint stall_cycles = 0;

  always @(posedge clk)
    if (in_valid && in_ready !== 1'b1 && rst_n)
      stall_cycles++;

  // Inputs change on the falling edge, away from the edge that samples them,
  // so that no simulator orders a gated-clock register against the bench.
  // At a falling edge cycle_now is the time base of the current cycle.
  task automatic play_beats();
    @(negedge clk);
    for (int n = 0; n < beat_count; n++) begin
      logic [159:0] word;
      int           seg;
      int unsigned  start;
      int unsigned  deadline;

      word     = beat_words[n + 1];
      seg      = int'(word[159:152]);
      start    = word[143:112];
      deadline = word[111:80];

      if (word[144 + $clog2(BEAT_HELD)]) begin
        // Offered from the end of rst_n on
        while (release_seg != seg) begin
          in_valid = 1'b0;
          @(negedge clk);
        end
        in_valid = 1'b1;
        in_data  = word[63:0];
        while (rst_n !== 1'b1)
          @(posedge clk);
        @(posedge clk);
        if (in_ready !== 1'b0)
          fail("beat taken in the first cycle after rst_n");
        while (in_ready !== 1'b1)
          @(posedge clk);
        if (seg_now != seg || cycle_now > deadline)
          fail($sformatf("beat %0d held over reset taken at seg %0d T %0d", n, seg_now, cycle_now));
      end else begin
        while (!(seg_now == seg && checking && cycle_now >= start)) begin
          in_valid = 1'b0;
          @(negedge clk);
          if (seg_now > seg) begin
            fail($sformatf("beat %0d never offered in segment %0d", n, seg));
            break;
          end
        end
        in_valid = 1'b1;
        in_data  = word[63:0];
        do
          @(posedge clk);
        while (in_ready !== 1'b1);
        if (seg_now != seg || cycle_now > deadline)
          fail($sformatf("beat %0d for input %0d taken at T %0d, after its deadline %0d",
                         n, word[32:24], cycle_now, deadline));
      end
      beats_done++;
      @(negedge clk);
    end
    in_valid = 1'b0;
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  // 0 idle, 1 waiting for reg_ack, 2 waiting for reg_ack to fall
  int reg_phase = 0;

  always @(posedge reg_clk)
    if (reg_rst_n && reg_phase == 0 && reg_ack !== 1'b0)
      fail("reg_ack high with no request");

  // Called at a falling edge of reg_clk
  task automatic raise_request(input bit write, input logic [31:0] addr, input logic [31:0] data);
    request_time = $realtime;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    reg_phase = 1;
  endtask

  // Latest acknowledge: the reg_clk edge at which reg_ack rose, and the
  // reg_clk periods to it from the edge that first saw reg_req
  int          rise_seg     = -1;
  int unsigned rise_cycle   = 0;
  realtime     rise_time    = 0.0;
  int          ack_periods  = 0;

  task automatic finish_request(output logic [31:0] rdata, output int seg, output int unsigned cycle,
                                output bit timed_out);
    int waited = 0;
    timed_out = 1'b0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (reg_ack !== 1'b1) begin
        rise_seg   = seg_now;
        rise_cycle = cycle_now;
        rise_time  = $realtime;
      end
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    ack_periods = waited - 2;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address %h", reg_addr));
      timed_out = 1'b1;
    end
    rdata = reg_rdata;
    seg   = seg_now;
    cycle = cycle_now;
    if (!timed_out)
      meter_access(reg_write, reg_addr, rdata);
    @(negedge reg_clk);
    reg_req   = 1'b0;
    reg_phase = 2;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stuck high after address %h", reg_addr));
    reg_phase = 0;
    @(negedge reg_clk);
  endtask

  task automatic wait_engine_time(input int seg, input int unsigned when);
    while (!(seg_now == seg && checking && cycle_now >= when))
      @(negedge clk);
  endtask

  realtime reset_time = 0.0;

  // Engine reset of the given length; the beat player sees the release coming
  task automatic pulse_engine_reset(input int seg, input int length);
    @(negedge clk);
    rst_n = 1'b0;
    reset_time = $realtime;
    repeat (length)
      @(negedge clk);
    release_seg = seg + 1;
    epoch_armed = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Release of rst_n under scan_mode, sampled at falling edges with t the
  // time base of the cycle: in_epoch stays low, and the first bus burst
  // leaves at its cycle of the restarted time base. Ends at a falling edge.
  task automatic watch_scan_release(input int cycles, input int first_out, input int epochs);
    int seen = 0;
    rst_n = 1'b1;
    for (int t = 0; t < cycles; t++) begin
      bit burst;
      if (t > 0)
        @(negedge clk);
      burst = t >= first_out && t < first_out + 32;
      if (in_epoch === 1'b1)
        seen++;
      else if (in_epoch !== 1'b0)
        fail($sformatf("in_epoch %b at T %0d after a release under scan_mode", in_epoch, t));
      if (out_valid !== burst || (burst && out_bus !== 5'(t - first_out)))
        fail($sformatf("out_valid %b bus %0d at T %0d after a release under scan_mode",
                       out_valid, out_bus, t));
    end
    if (seen != epochs)
      fail($sformatf("in_epoch high in %0d cycles after a release under scan_mode, expected %0d",
                     seen, epochs));
    @(negedge clk);
  endtask

  int          figure_busy     = -1;
  longint      figure_overruns = -1;

  // The most is the pass bound when the run's beats are within the rates
  function automatic void check_load(input logic [31:0] value, input logic [31:0] least,
                                     input logic [31:0] most);
    int last;
    int largest;
    last    = int'(value[12:0]);
    largest = int'(value[28:16]);
    if (value[15:13] != 0 || value[31:29] != 0 || last > largest || largest == 0
        || most == 0 || largest > int'(most))
      fail($sformatf("LOAD %h out of range, largest above %0d", value, most));
    if (last < int'(least[15:0]) || largest < int'(least[31:16]))
      fail($sformatf("LOAD %h below its bounds, last %0d and largest %0d",
                     value, least[15:0], least[31:16]));
    if (largest > figure_busy)
      figure_busy = largest;
  endfunction

  task automatic play_ops();
    logic [31:0] rdata;
    int          ack_seg;
    int unsigned ack_cycle;
    bit          timed_out;

    bit at_reg_edge = 1'b0;

    for (int n = 0; n < op_count; n++) begin
      logic [239:0] word;
      int           code;
      int           seg;
      int           flags;
      int unsigned  start;
      int unsigned  deadline;
      logic [31:0]  addr;
      int           length;
      logic [31:0]  data;
      logic [31:0]  expect_value;
      logic [31:0]  mask;

      word         = op_words[n + 1];
      code         = int'(word[239:232]);
      seg          = int'(word[231:224]);
      flags        = int'(word[223:216]);
      start        = word[215:184];
      deadline     = word[183:152];
      addr         = word[151:120];
      length       = int'(word[119:104]);
      data         = word[95:64];
      expect_value = word[63:32];
      mask         = word[31:0];

      // Start time
      if ((flags & FLAG_IMMEDIATE) == 0) begin
        if (code == OP_WRITE || code == OP_READ || code == OP_WRITE_EDGE) begin
          if (!at_reg_edge)
            @(negedge reg_clk);
          while (!(seg_now == seg && checking && cycle_now >= start))
            @(negedge reg_clk);
          at_reg_edge = 1'b1;
        end else
          wait_engine_time(seg, start);
      end

      case (code)
        OP_WRITE, OP_READ: begin
          if (!at_reg_edge)
            @(negedge reg_clk);
          raise_request(code == OP_WRITE, addr, data);
          finish_request(rdata, ack_seg, ack_cycle, timed_out);
          if (ack_seg != seg || ack_cycle > deadline)
            fail($sformatf("access %0d to %h acknowledged at seg %0d T %0d, deadline %0d",
                           n, addr, ack_seg, ack_cycle, deadline));
          if ((flags & FLAG_LOAD) != 0)
            check_load(rdata, expect_value, mask);
          else if (code == OP_READ && (rdata & mask) !== (expect_value & mask))
            fail($sformatf("read %0d of %h gave %h, expected %h (mask %h)",
                           n, addr, rdata, expect_value, mask));
          if ((flags & FLAG_OVERRUNS) != 0)
            figure_overruns = (figure_overruns < 0 ? 0 : figure_overruns) + longint'(rdata[15:0]);
        end

        OP_WRITE_EDGE: begin
          realtime first_time;
          realtime expected;
          realtime rest;
          int      periods;
          real     stretch;

          // The acknowledge is expected as many reg_clk periods after the
          // request as that of the access before. reg_clk is then held low
          // for whole clk cycles once, which keeps its phase to clk, so that
          // reg_ack rises in the clk cycle before cycle deadline + 1.
          first_time = clk_rise + real'(deadline + 1 - cycle_now) * period_ns;
          expected   = $realtime + REG_PERIOD / 2.0 + real'(ack_periods) * REG_PERIOD;
          if (expected >= first_time) begin
            fail($sformatf("write %0d to %h due at T %0d cannot be acknowledged before T %0d",
                           n, addr, start, deadline + 1));
            periods = 0;
            stretch = 0.0;
          end else begin
            periods = int'($floor((first_time - expected - 0.001) / REG_PERIOD));
            rest    = first_time - expected - real'(periods) * REG_PERIOD;
            stretch = $floor((rest - 0.001) / period_ns) * period_ns;
          end
          repeat (periods)
            @(negedge reg_clk);
          reg_stretch = stretch;
          raise_request(1'b1, addr, data);
          finish_request(rdata, ack_seg, ack_cycle, timed_out);
          if (rise_seg != seg || ack_seg != seg || rise_cycle > deadline || ack_cycle <= deadline)
            fail($sformatf("write %0d to %h: reg_ack rose at T %0d and was seen at T %0d, not in the last reg_clk cycle before T %0d",
                           n, addr, rise_cycle, ack_cycle, deadline + 1));
          else
            $display("write %0d to %h: reg_ack rose %.1f ns before T %0d", n, addr,
                     first_time - rise_time, deadline + 1);
        end

        OP_RESET: begin
          checking = 1'b0;
          pulse_engine_reset(seg, length);
        end

        OP_WRITE_RESET_DONE: begin
          // rst_n falls at the falling edge of reg_clk 1.5 periods ahead of the
          // acknowledge expected from the access before. The acknowledge takes
          // two reg_clk cycles to cross, so the engine has performed the write.
          checking = 1'b0;
          if (ack_periods < 2)
            fail($sformatf("access %0d: the access before took %0d reg_clk periods", n, ack_periods));
          @(negedge reg_clk);
          raise_request(1'b1, addr, data);
          repeat (ack_periods - 1)
            @(negedge reg_clk);
          fork
            pulse_engine_reset(seg, length);
            finish_request(rdata, ack_seg, ack_cycle, timed_out);
          join
          if (rise_time <= reset_time)
            fail($sformatf("access %0d finished before rst_n could cut across it", n));
          else if (rise_time - reset_time > real'(DONE_ACK_CYCLES) * REG_PERIOD)
            fail($sformatf("access %0d performed before rst_n acknowledged %.1f ns after it",
                           n, rise_time - reset_time));
          else
            $display("write %0d to %h: reg_ack rose %.1f ns after rst_n", n, addr, rise_time - reset_time);
        end

        OP_WRITE_RESET_HELD: begin
          // rst_n falls before the port has taken the request
          checking = 1'b0;
          @(negedge reg_clk);
          raise_request(1'b1, addr, data);
          fork
            pulse_engine_reset(seg, length);
            finish_request(rdata, ack_seg, ack_cycle, timed_out);
          join
          if (rise_time - reset_time <= real'(DONE_ACK_CYCLES) * REG_PERIOD)
            fail($sformatf("access %0d held over rst_n acknowledged %.1f ns after it",
                           n, rise_time - reset_time));
          if (ack_seg != seg + 1 || ack_cycle > deadline)
            fail($sformatf("access %0d held over rst_n acknowledged at seg %0d T %0d",
                           n, ack_seg, ack_cycle));
          $display("write %0d to %h: reg_ack rose %.1f ns after rst_n, at T %0d", n, addr,
                   rise_time - reset_time, rise_cycle);
        end

        OP_WRITE_RESET, OP_READ_RESET: begin
          // The request is captured, then rst_n cuts across it
          checking = 1'b0;
          @(negedge reg_clk);
          raise_request(code == OP_WRITE_RESET, addr, data);
          repeat (2)
            @(posedge reg_clk);
          if (reg_ack === 1'b1)
            fail($sformatf("access %0d finished before rst_n could cut across it", n));
          pulse_engine_reset(seg, length);
          finish_request(rdata, ack_seg, ack_cycle, timed_out);
          if (ack_seg != seg + 1 || ack_cycle > deadline)
            fail($sformatf("access %0d held over rst_n acknowledged at seg %0d T %0d",
                           n, ack_seg, ack_cycle));
          if (code == OP_READ_RESET && (rdata & mask) !== (expect_value & mask))
            fail($sformatf("read %0d held over rst_n gave %h, expected %h", n, rdata, expect_value));
        end

        OP_WRITE_REGRESET: begin
          if (!at_reg_edge)
            @(negedge reg_clk);
          raise_request(1'b1, addr, data);
          repeat (REGRESET_CAPTURE)
            @(posedge reg_clk);
          if (reg_ack === 1'b1)
            fail($sformatf("access %0d finished before reg_rst_n could cut across it", n));
          @(negedge reg_clk);
          reg_rst_n = 1'b0;
          reg_req   = 1'b0;
          reg_phase = 0;
          if (meter_address(addr))
            peak_known[addr[4:0]] = 1'b0;
          repeat (length)
            @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end

        OP_SCAN_RESET: begin
          // Both resets under scan_mode, where neither passes its synchronizer.
          // The RAMs are disabled in scan_mode, so out_data is not judged
          // until a functional reset has followed.
          checking = 1'b0;
          @(negedge reg_clk);
          scan_mode = 1'b1;
          reg_rst_n = 1'b0;
          @(negedge reg_clk);
          raise_request(1'b0, 32'h0, 32'h0);
          repeat (SCAN_PORT_HOLD) begin
            @(posedge reg_clk);
            if (reg_ack !== 1'b0)
              fail("reg_ack raised while reg_rst_n is low in scan_mode");
          end
          @(negedge reg_clk);
          reg_req   = 1'b0;
          reg_phase = 0;

          @(negedge clk);
          rst_n = 1'b0;
          repeat (length)
            @(negedge clk);
          if (data != 0) begin
            watch_scan_release(int'(data), int'(expect_value), int'(mask));
            rst_n = 1'b0;
            repeat (length)
              @(negedge clk);
          end
          scan_mode = 1'b0;

          // Both synchronizers already hold their resets
          repeat (4)
            @(negedge reg_clk);
          reg_rst_n = 1'b1;
          release_seg = seg + 1;
          epoch_armed = 1'b1;
          @(negedge clk);
          rst_n = 1'b1;
        end

        OP_END: begin
          return;
        end

        default:
          fail($sformatf("unknown operation %0d", code));
      endcase
      at_reg_edge = code != OP_RESET && code != OP_SCAN_RESET && code != OP_WRITE_RESET_DONE;
      ops_done++;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    logic [239:0] head;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    $readmemh({cases, "/", test, ".beats.hex"}, beat_words);
    $readmemh({cases, "/", test, ".ops.hex"}, op_words);
    $readmemh({cases, "/", test, ".out.hex"}, out_words);
    beat_count      = int'(beat_words[0][31:0]);
    head            = op_words[0];
    op_count        = int'(head[31:0]);
    watchdog_cycles = longint'(head[95:32]);
    out_count       = int'(out_words[0][31:0]);
    if (beat_count > MAX_BEATS || op_count > MAX_OPS || out_count > MAX_OUTPUTS
        || op_count == 0 || int'(op_words[op_count][239:232]) != OP_END) begin
      $display("BENCH FAIL: case files of run %s unreadable", test);
      $finish;
    end
    $display("run %s: %0d beats, %0d accesses, %0d bus samples", test, beat_count, op_count, out_count);

    // Power-up reset of both domains
    repeat (10)
      @(negedge reg_clk);
    reg_rst_n = 1'b1;
    pulse_engine_reset(-1, 4);

    fork
      play_beats();
    join_none
    play_ops();

    if (beats_done != beat_count)
      fail($sformatf("%0d of %0d beats taken", beats_done, beat_count));
    if (out_next != out_count)
      fail($sformatf("%0d of %0d bus samples seen", out_next, out_count));
    $display("%0d bus samples checked, %0d wrong; %0d beats; %0d cycles of back-pressure; %0d METER reads against out_data",
             out_next, out_errors, beats_done, stall_cycles, meter_reads);
    if (figure_busy >= 0)
      $display("FIGURE busy_cycles %0d", figure_busy);
    if (figure_overruns >= 0)
      $display("FIGURE overruns %0d", figure_overruns);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #1;
    #(real'(watchdog_cycles) * period_ns + 100000.0);
    $display("watchdog: run %s stopped at seg %0d T %0d, %0d of %0d accesses done",
             test, seg_now, cycle_now, ops_done, op_count);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
