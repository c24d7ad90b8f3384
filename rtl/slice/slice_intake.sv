// ----------------------------------------------------------------------------
// slice_intake.sv : beat queue and history read-modify-write
// ----------------------------------------------------------------------------
module slice_intake
  import mix_pkg::*;
#(
  // A power of two. The servo records one arrival per two cycles, so a burst
  // into one slice is absorbed here. With 32 entries, 62 beats offered at
  // once hold the source for about 80 cycles.
  parameter int DEPTH = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               ready,

  // Beats
  input  logic               smp_valid,
  input  logic [5:0]         smp_input,
  input  logic [23:0]        smp_sample,
  input  logic [30:0]        smp_time,
  output logic               smp_full,
  input  logic [63:0]        input_enable,

  // History read-modify-write
  output logic               fetch_request,
  output logic [1:0]         fetch_bank,
  output logic [7:0]         fetch_address,
  input  logic               fetch_grant,
  output logic               store_request,
  output logic [1:0]         store_bank,
  output logic [7:0]         store_address,
  output logic [95:0]        store_data,
  input  logic               store_grant,
  input  logic [3:0][127:0]  hist_read_data,

  // Arrival records for the servo
  output logic               arrival_valid,
  output logic [5:0]         arrival_input,
  output logic [30:0]        arrival_stamp,
  output logic [5:0]         arrival_slot,
  input  logic               arrival_ready
);

  localparam int PTR_WIDTH = $clog2(DEPTH);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------
  // The port and beat registers are clocked only with a beat. Every reader
  // of them is qualified by port_valid, beat_valid or push, so between beats
  // they may hold the last one instead of following the pins.
  logic        port_valid;
  logic [5:0]  port_input;
  logic [23:0] port_sample;
  logic [30:0] port_stamp;
  logic        port_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= smp_valid;
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_input  <= smp_input;
    port_sample <= smp_sample;
    port_stamp  <= smp_time;
  end

  // --------------------------------------------------------------------------
  // Enable and slot
  // --------------------------------------------------------------------------
  // Beats of disabled inputs are dropped here. The slot of a beat is read at
  // this register, so that a counter only takes the beat's slot plus one. A
  // beat of the same input right behind the one being pushed takes that slot
  // plus one directly.
  logic             beat_valid;
  logic [5:0]       beat_input;
  logic [23:0]      beat_sample;
  logic [30:0]      beat_stamp;
  logic [5:0]       beat_slot;
  logic             push;
  logic [63:0][5:0] slot_count;
  logic [5:0]       slot_after;
  logic             beat_clock;
  logic             slot_clock;

  // Beats before the slice is ready are dropped too
  assign push       = beat_valid && ready;
  assign slot_after = beat_slot + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= port_valid && input_enable[port_input];
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_input  <= port_input;
    beat_sample <= port_sample;
    beat_stamp  <= port_stamp;
    if (push && port_input == beat_input)
      beat_slot <= slot_after;
    else
      beat_slot <= slot_count[port_input];
  end

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (push || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    if (!rst_n)
      slot_count <= '0;
    else
      slot_count[beat_input] <= slot_after;
  end

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------
  // An entry is written at push, read for its read-modify-write at fetch_ptr,
  // stored at sample_ptr and freed once its record moves to the head register
  // at record_ptr
  logic [PTR_WIDTH:0] write_ptr;
  logic [PTR_WIDTH:0] sample_ptr;
  logic [PTR_WIDTH:0] record_ptr;

  logic [DEPTH-1:0][5:0]  entry_input;
  logic [DEPTH-1:0][23:0] entry_sample;
  logic [DEPTH-1:0][30:0] entry_stamp;
  logic [DEPTH-1:0][5:0]  entry_slot;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_ptr[PTR_WIDTH-1:0] == entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [5:0]  stored_input;
    logic [23:0] stored_sample;
    logic [30:0] stored_stamp;
    logic [5:0]  stored_slot;

    always_ff @(posedge entry_clock) begin
      stored_input  <= beat_input;
      stored_sample <= beat_sample;
      stored_stamp  <= beat_stamp;
      stored_slot   <= beat_slot;
    end

    assign entry_input[entry]  = stored_input;
    assign entry_sample[entry] = stored_sample;
    assign entry_stamp[entry]  = stored_stamp;
    assign entry_slot[entry]   = stored_slot;
  end

  logic sample_done;
  logic record_done;
  logic head_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      record_ptr <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (record_done)
        record_ptr <= record_ptr + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Back-pressure
  // --------------------------------------------------------------------------
  // Count the queue, the head register and the beats on the port and in the
  // port register, so that the FULL_MARGIN beats still sent after the flag
  // rises find room
  logic [PTR_WIDTH:0] queue_next;
  logic [PTR_WIDTH+1:0] held_next;

  assign queue_next = write_ptr + (PTR_WIDTH+1)'(push) - record_ptr - (PTR_WIDTH+1)'(record_done);
  assign held_next  = (PTR_WIDTH+2)'(queue_next) + (PTR_WIDTH+2)'(smp_valid)
                      + (PTR_WIDTH+2)'(port_valid)
                      + (PTR_WIDTH+2)'((arrival_valid && !arrival_ready) || head_load);

  always_ff @(posedge clk) begin
    if (!rst_n)
      smp_full <= 1'b1;
    else
      smp_full <= !ready || held_next >= (PTR_WIDTH+2)'(DEPTH - FULL_MARGIN);
  end

  // --------------------------------------------------------------------------
  // History read-modify-write
  // --------------------------------------------------------------------------
  // Reads issue in queue order into a two-entry store buffer, which writes in
  // the same order. A word in flight is not read again until it is stored.
  logic [PTR_WIDTH:0]   fetch_ptr;
  logic [PTR_WIDTH-1:0] fetch_index;
  logic                 fetch_go;

  assign fetch_index = fetch_ptr[PTR_WIDTH-1:0];

  // Next entry to fetch, held in a register so that the request and the
  // in-flight compare start at flops
  logic        next_valid;
  logic [9:0]  next_word;
  logic [1:0]  next_position;
  logic [23:0] next_sample;
  logic        next_load;
  logic        next_clock;

  assign next_load = fetch_ptr != write_ptr && (!next_valid || fetch_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_ptr  <= '0;
      next_valid <= 1'b0;
    end else begin
      if (next_load)
        fetch_ptr <= fetch_ptr + 1'b1;
      if (next_load)
        next_valid <= 1'b1;
      else if (fetch_go)
        next_valid <= 1'b0;
    end
  end

  // The gate opens whenever the queue holds an entry not yet fetched, which
  // keeps the grant out of its enable
  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (fetch_ptr != write_ptr),
    .test_enable (scan_en),
    .gated_clk   (next_clock)
  );

  always_ff @(posedge next_clock) begin
    if (next_load) begin
      next_word     <= {entry_input[fetch_index][1:0], entry_input[fetch_index][5:2],
                        entry_slot[fetch_index][5:2]};
      next_position <= entry_slot[fetch_index][1:0];
      next_sample   <= entry_sample[fetch_index];
    end
  end

  // Read in flight
  logic        flight_valid;
  logic [9:0]  flight_word;
  logic [1:0]  flight_position;
  logic [23:0] flight_sample;
  logic        flight_clock;

  // Store buffer, entry 0 first
  logic [1:0]            buffer_valid;
  logic [1:0][9:0]       buffer_word;
  logic [1:0][1:0]       buffer_position;
  logic [1:0][23:0]      buffer_sample;
  logic [1:0][3:0][23:0] buffer_data;
  logic                  buffer_pop;
  logic [1:0]            buffer_used;
  logic                  word_busy;
  logic                  buffer_clock;

  assign buffer_pop  = buffer_valid[0] && store_grant;
  assign buffer_used = 2'(buffer_valid[0]) + 2'(buffer_valid[1]) + 2'(flight_valid);
  assign word_busy   = (flight_valid && flight_word == next_word)
                       || (buffer_valid[0] && buffer_word[0] == next_word)
                       || (buffer_valid[1] && buffer_word[1] == next_word);

  assign fetch_request = next_valid && buffer_used != 2'd2 && !word_busy;
  assign fetch_bank    = next_word[9:8];
  assign fetch_address = next_word[7:0];
  assign fetch_go      = fetch_request && fetch_grant;

  always_ff @(posedge clk) begin
    if (!rst_n)
      flight_valid <= 1'b0;
    else
      flight_valid <= fetch_go;
  end

  clock_gate u_flight_gate (
    .clk         (clk),
    .enable      (next_valid),
    .test_enable (scan_en),
    .gated_clk   (flight_clock)
  );

  always_ff @(posedge flight_clock) begin
    if (fetch_go) begin
      flight_word     <= next_word;
      flight_position <= next_position;
      flight_sample   <= next_sample;
    end
  end

  // The read word goes through the bank select into the buffer unchanged
  logic [95:0] fetched;

  assign fetched = hist_read_data[flight_word[9:8]][95:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else begin
      case ({flight_valid, buffer_pop})
        2'b01:   buffer_valid <= {1'b0, buffer_valid[1]};
        2'b10:   buffer_valid <= buffer_valid[0] ? 2'b11 : 2'b01;
        2'b11:   buffer_valid <= buffer_valid;
        default: buffer_valid <= buffer_valid;
      endcase
    end
  end

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (flight_valid || buffer_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    if (buffer_pop) begin
      buffer_word[0]     <= buffer_word[1];
      buffer_position[0] <= buffer_position[1];
      buffer_sample[0]   <= buffer_sample[1];
      buffer_data[0]     <= buffer_data[1];
    end
    if (flight_valid) begin
      if (!buffer_valid[0] || (buffer_pop && !buffer_valid[1])) begin
        buffer_word[0]     <= flight_word;
        buffer_position[0] <= flight_position;
        buffer_sample[0]   <= flight_sample;
        buffer_data[0]     <= fetched;
      end else begin
        buffer_word[1]     <= flight_word;
        buffer_position[1] <= flight_position;
        buffer_sample[1]   <= flight_sample;
        buffer_data[1]     <= fetched;
      end
    end
  end

  // Store the word with its new sample
  always_comb begin
    store_data = buffer_data[0];
    for (int position = 0; position < 4; position++) begin
      if (buffer_position[0] == 2'(position))
        store_data[24*position +: 24] = buffer_sample[0];
    end
  end

  assign store_request = buffer_valid[0];
  assign store_bank    = buffer_word[0][9:8];
  assign store_address = buffer_word[0][7:0];
  assign sample_done   = buffer_pop;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sample_ptr <= '0;
    else if (sample_done)
      sample_ptr <= sample_ptr + 1'b1;
  end

  // --------------------------------------------------------------------------
  // Arrival records
  // --------------------------------------------------------------------------
  // The head is held in a register, so that the servo's RAM address comes
  // from a flop rather than through the queue's read mux
  logic [PTR_WIDTH-1:0] record_index;
  logic                 record_clock;

  assign record_index = record_ptr[PTR_WIDTH-1:0];
  assign head_load    = record_ptr != sample_ptr && (!arrival_valid || arrival_ready);
  assign record_done  = head_load;

  always_ff @(posedge clk) begin
    if (!rst_n)
      arrival_valid <= 1'b0;
    else if (head_load)
      arrival_valid <= 1'b1;
    else if (arrival_ready)
      arrival_valid <= 1'b0;
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_ptr != sample_ptr),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    if (head_load) begin
      arrival_input <= entry_input[record_index];
      arrival_stamp <= entry_stamp[record_index];
      arrival_slot  <= entry_slot[record_index];
    end
  end

endmodule
