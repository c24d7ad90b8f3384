// ----------------------------------------------------------------------------
// reg_bridge.sv : register port crossing, decode and slice requests
// ----------------------------------------------------------------------------
module reg_bridge
  import mix_pkg::*;
(
  // Register port, reg_clk
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,
  input  logic                     port_rst_n,
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [31:0]              reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,

  // Engine side, clk
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [NUM_SLICES-1:0]    slice_ready,
  input  logic                     all_ready,
  input  logic [31:0]              frame_count,

  // Slice register ports
  output logic [NUM_SLICES-1:0]    cfg_valid,
  output logic [NUM_SLICES-1:0]    cfg_write,
  output logic [NUM_SLICES*12-1:0] cfg_addr,
  output logic [NUM_SLICES*32-1:0] cfg_wdata,
  input  logic [NUM_SLICES-1:0]    cfg_ack,
  input  logic [NUM_SLICES*32-1:0] cfg_rdata,

  // Spine registers in the north units, after the request pipeline
  output logic                     unit_valid,
  output logic                     unit_write,
  output logic [7:0]               unit_offset,
  output logic [2:0]               unit_wdata,
  input  logic                     unit_ack,
  input  logic [8:0]               unit_rdata,

  // Bus mute, to the bus adder
  output logic [NUM_BUSES-1:0]     mute
);

  localparam int CFG_WIDTH        = 45;
  localparam int UNIT_PIPE_STAGES = 2;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK
  } port_state_t;

  typedef enum logic [2:0] {
    ENG_IDLE,
    ENG_DECODE,
    ENG_SLICE,
    ENG_UNIT,
    ENG_DONE
  } engine_state_t;

  // Port side
  port_state_t           port_state;
  logic                  reset_seen_n;
  logic                  closing;
  logic                  req_level;
  logic [2:0]            settle;
  logic                  engine_ack;
  logic                  engine_busy;
  logic                  take;
  logic                  hold_write;
  logic                  hold_mapped;
  logic [3:0]            hold_region;
  logic [11:0]           hold_offset;
  logic [31:0]           hold_wdata;

  // Engine side
  engine_state_t         engine_state;
  logic                  req_seen;
  logic                  ack_level;
  logic                  busy_level;

  logic                  capture_write;
  logic                  capture_mapped;
  logic [3:0]            capture_region;
  logic [11:0]           capture_offset;
  logic [31:0]           capture_wdata;

  logic [NUM_SLICES-1:0] targets;
  logic                  unit_target;
  logic [31:0]           local_rdata;
  logic [NUM_SLICES-1:0] pending;
  logic [NUM_SLICES-1:0] pending_next;
  logic [31:0]           gathered;
  logic [31:0]           rdata_hold;
  logic                  mute_write;

  logic [NUM_SLICES-1:0] issue_valid;
  logic                  issue_unit;
  logic [NUM_SLICES-1:0] return_ack;
  logic [31:0]           return_rdata;
  logic                  unit_return_ack;
  logic [8:0]            unit_return_rdata;

  logic [NUM_SLICES*CFG_WIDTH-1:0] cfg_fields;

  // ==========================================================================
  // Register port side
  // ==========================================================================
  // Levels from the engine side
  sync_2ff u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (engine_ack)
  );

  sync_2ff u_busy_sync (
    .clk (reg_clk),
    .d   (busy_level),
    .q   (engine_busy)
  );

  // port_rst_n takes hold two edges after reg_rst_n is sampled low. In
  // between, the port raises no acknowledge and takes no request, except
  // at the first of those edges, which still takes one raised before the
  // assertion. reg_rst_n is an input of reg_clk, so it is sampled directly.
  always_ff @(posedge reg_clk) begin
    reset_seen_n <= reg_rst_n;
  end

  assign closing = ~reg_rst_n | ~reset_seen_n;

  // A request is taken only once the engine side is seen idle. After a
  // port reset the settle delay lets a request that was cut short reach
  // the engine side and show up on busy_level first.
  assign take = (port_state == PORT_IDLE) & reg_req & settle[2] & ~engine_ack & ~engine_busy
              & reset_seen_n;

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      port_state <= PORT_IDLE;
      req_level  <= 1'b0;
      settle     <= '0;
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
    end else begin
      settle <= {settle[1:0], 1'b1};
      case (port_state)
        PORT_IDLE: begin
          if (take) begin
            req_level  <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (engine_ack && !closing) begin
            req_level  <= 1'b0;
            reg_ack    <= 1'b1;
            reg_rdata  <= rdata_hold;  // held crossing, stable before ack_level rose
            port_state <= PORT_ACK;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack    <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase

      // Acknowledge withdrawn as the reset arrives
      if (closing) begin
        reg_ack   <= 1'b0;
        reg_rdata <= '0;
      end
    end
  end

  // Request fields, held until the engine side has returned to idle. The
  // engine side reads them without a synchronizer, only after req_seen.
  always_ff @(posedge reg_clk) begin
    if (take) begin
      hold_write  <= reg_write;
      hold_mapped <= (reg_addr[31:16] == 16'd0);
      hold_region <= reg_addr[15:12];
      hold_offset <= reg_addr[11:0];
      hold_wdata  <= reg_wdata;
    end
  end

  // ==========================================================================
  // Engine side
  // ==========================================================================
  // Request level from the port side
  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_seen)
  );

  // Decode
  always_comb begin
    targets     = '0;
    unit_target = 1'b0;
    local_rdata = '0;
    if (capture_mapped) begin
      if (capture_region == 4'd0) begin
        unit_target = (capture_offset[11:8] == 4'd0)
                    & ((capture_offset[7:5] == 3'b010) | (capture_offset[7:5] == 3'b100));
        case (capture_offset)
          12'h000: local_rdata = ENGINE_ID;
          12'h001: local_rdata = {23'd0, all_ready, slice_ready};
          12'h002: local_rdata = frame_count;
          12'h003: local_rdata = mute;
          default: local_rdata = '0;
        endcase
      end else if ((capture_region >= 4'd1) && (capture_region <= 4'd8)) begin
        targets = NUM_SLICES'(1) << (capture_region - 4'd1);
      end else if (capture_region == 4'd15) begin
        // Broadcast reads are served by slice 0 alone
        targets = capture_write ? '1 : NUM_SLICES'(1);
      end
    end
  end

  assign pending_next = pending & ~return_ack;

  // A request is looked at only while all slices are ready, the spine's own
  // included. After an engine reset req_seen may still show a request that
  // the port side has already closed, and the wait for the slices outlasts it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENG_IDLE;
      ack_level    <= 1'b0;
      busy_level   <= 1'b0;
      issue_valid  <= '0;
      issue_unit   <= 1'b0;
    end else begin
      issue_valid <= '0;
      issue_unit  <= 1'b0;
      case (engine_state)
        ENG_IDLE: begin
          if (req_seen && all_ready) begin
            busy_level   <= 1'b1;
            engine_state <= ENG_DECODE;
          end
        end
        ENG_DECODE: begin
          if (targets != '0) begin
            issue_valid  <= targets;
            engine_state <= ENG_SLICE;
          end else if (unit_target) begin
            issue_unit   <= 1'b1;
            engine_state <= ENG_UNIT;
          end else begin
            ack_level    <= 1'b1;
            engine_state <= ENG_DONE;
          end
        end
        ENG_SLICE: begin
          if (pending_next == '0) begin
            ack_level    <= 1'b1;
            engine_state <= ENG_DONE;
          end
        end
        ENG_UNIT: begin
          if (unit_return_ack) begin
            ack_level    <= 1'b1;
            engine_state <= ENG_DONE;
          end
        end
        default: begin
          if (!req_seen) begin
            ack_level    <= 1'b0;
            busy_level   <= 1'b0;
            engine_state <= ENG_IDLE;
          end
        end
      endcase
    end
  end

  // MUTE, written as the request leaves decode, the edge that raises ack_level
  assign mute_write = (engine_state == ENG_DECODE) & capture_write & capture_mapped
                    & (capture_region == 4'd0) & (capture_offset == 12'h003);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mute <= '0;
    end else if (mute_write) begin
      mute <= capture_wdata;
    end
  end

  // Held crossing: the port side's fields have been stable since before
  // req_level rose, so they are taken without a synchronizer
  always_ff @(posedge clk) begin
    if ((engine_state == ENG_IDLE) && req_seen && all_ready) begin
      capture_write  <= hold_write;
      capture_mapped <= hold_mapped;
      capture_region <= hold_region;
      capture_offset <= hold_offset;
      capture_wdata  <= hold_wdata;
    end
  end

  // Outstanding slices and read data. rdata_hold stays unchanged from the
  // rise of ack_level until the next request, for the port side to take.
  always_ff @(posedge clk) begin
    case (engine_state)
      ENG_DECODE: begin
        pending  <= targets;
        gathered <= '0;
        if (capture_write) begin
          rdata_hold <= '0;
        end else begin
          rdata_hold <= local_rdata;
        end
      end
      ENG_SLICE: begin
        pending  <= pending_next;
        gathered <= gathered | return_rdata;
        if (!capture_write) begin
          rdata_hold <= gathered | return_rdata;
        end
      end
      ENG_UNIT: begin
        if (!capture_write) begin
          rdata_hold <= {23'd0, unit_return_rdata};
        end
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Pipelines to and from the slices and the north units
  // ==========================================================================
  broadcast_tree #(
    .WIDTH (CFG_WIDTH)
  ) u_cfg_tree (
    .clk       (clk),
    .valid_in  (issue_valid),
    .data_in   ({capture_write, capture_offset, capture_wdata}),
    .valid_out (cfg_valid),
    .data_out  (cfg_fields)
  );

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      cfg_write[s]           = cfg_fields[s*CFG_WIDTH + 44];
      cfg_addr[s*12 +: 12]   = cfg_fields[s*CFG_WIDTH + 32 +: 12];
      cfg_wdata[s*32 +: 32]  = cfg_fields[s*CFG_WIDTH +: 32];
    end
  end

  gather_tree #(
    .WIDTH (32)
  ) u_return_tree (
    .clk      (clk),
    .flag_in  (cfg_ack),
    .data_in  (cfg_rdata),
    .flag_out (return_ack),
    .data_out (return_rdata)
  );

  pipe_delay #(
    .WIDTH  (13),
    .STAGES (UNIT_PIPE_STAGES)
  ) u_unit_request_pipe (
    .clk (clk),
    .d   ({issue_unit, capture_write, capture_offset[7:0], capture_wdata[2:0]}),
    .q   ({unit_valid, unit_write, unit_offset, unit_wdata})
  );

  pipe_delay #(
    .WIDTH  (10),
    .STAGES (UNIT_PIPE_STAGES)
  ) u_unit_return_pipe (
    .clk (clk),
    .d   ({unit_ack, unit_rdata}),
    .q   ({unit_return_ack, unit_return_rdata})
  );

endmodule
