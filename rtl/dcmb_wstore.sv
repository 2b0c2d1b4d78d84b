// The weight store keeps the weights of every channel and group in the
// single-port macros and moves them to and from the lane banks. Runs are
// queued in commit order and loaded alternately into bank 0 and bank 1, and a
// drained bank is read back over the link and written to the macros before
// its next load. Host reads, writes and channel initialization go through the
// same sequencer, which runs one macro job at a time, so nothing can fall
// between the read and the write of a host read-modify-write.
module dcmb_wstore #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,
  input  logic [15:0]          chan_enable,

  input  logic                 host_valid,
  input  logic [1:0]           host_op,
  input  logic [3:0]           host_chan,
  input  logic [5:0]           host_group,
  input  logic [4:0]           host_branch,
  input  logic [31:0]          host_wdata,
  input  logic [31:0]          init_weight,
  output logic                 host_done,
  output logic                 host_error,
  output logic [31:0]          host_rdata,
  output logic [15:0]          chan_busy,

  input  logic                 run_push,
  input  logic [3:0]           run_chan,
  input  logic [5:0]           run_group,
  output logic [1:0]           bank_loaded,
  input  logic [1:0]           bank_drained,

  output logic                 load_valid,
  output logic                 load_bank,
  output logic [2:0]           load_index,
  output logic [LANES*128-1:0] load_data,
  output logic                 wb_req,
  output logic                 wb_bank,
  output logic [2:0]           wb_index,
  input  logic [LANES*128-1:0] wb_data
);

  localparam int CHANNELS = 16;
  localparam int SERVED_CHANNELS = 8 * LANES;
  localparam int GROUPS = 48;
  localparam int ROWS = 3;
  localparam int COLUMNS = 2 * LANES;
  localparam int COLUMN_BITS = LANES == 2 ? 2 : 1;
  // macro cycles per group, and link beats per bank
  localparam int PARTS = 3 - LANES;
  localparam int BEATS = 4 * PARTS;
  localparam int LINEAR_BITS = LANES == 2 ? 10 : 11;
  localparam int QUEUE_DEPTH = 32;

  localparam logic [6:0] LOAD_LAST = 7'(BEATS + 3);
  localparam logic [6:0] WRITEBACK_LAST = 7'(BEATS + 4);
  localparam logic [6:0] READ_LAST = 7'd4;
  localparam logic [6:0] WRITE_LAST = 7'd6;
  localparam logic [6:0] INIT_LAST = 7'(GROUPS * PARTS + 1);

  localparam logic [1:0] SOURCE_BEAT = 2'd0;
  localparam logic [1:0] SOURCE_WORD = 2'd1;
  localparam logic [1:0] SOURCE_HOST = 2'd2;
  localparam logic [1:0] SOURCE_FILL = 2'd3;

  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_INIT = 2'd3;

  typedef enum logic [2:0] {
    BANK_FREE,
    BANK_LOADING,
    BANK_LOADED,
    BANK_DRAINED,
    BANK_WRITING
  } bank_state_t;

  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_LOAD,
    JOB_WRITEBACK,
    JOB_READ,
    JOB_WRITE,
    JOB_INIT,
    JOB_REFUSE
  } job_kind_t;

  // Link beat index of the s-th beat of a bank. With one lane the beats go
  // out in macro read order, so beats 0, 1, 4, 5 come before 2, 3, 6, 7.
  function automatic logic [2:0] beat_index(input logic [2:0] sequence_number);
    if (LANES == 2) begin
      return {1'b0, sequence_number[1:0]};
    end
    return {sequence_number[1], sequence_number[2], sequence_number[0]};
  endfunction

  // Macro address of a channel and group: 48c + g, doubled with one lane
  function automatic logic [LINEAR_BITS-1:0] group_base(input logic [3:0] channel, input logic [5:0] group);
    logic [9:0] channel_group;
    channel_group = {channel, 5'd0} + {1'b0, channel, 4'd0} + {4'd0, group};
    return LINEAR_BITS'(channel_group) << (PARTS - 1);
  endfunction

  logic gated_clk;
  logic gate_enable;

  logic                   push_valid;
  logic [3:0]             push_chan;
  logic [LINEAR_BITS-1:0] push_base;

  logic [3:0]             queue_chan [QUEUE_DEPTH];
  logic [LINEAR_BITS-1:0] queue_base [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [4:0]             queue_write_pointer;
  logic [4:0]             queue_read_pointer;
  logic                   head_take;
  logic [5:0]             queue_count;
  logic [5:0]             queue_count_next;
  logic                   queue_filled;
  logic                   head_valid;
  logic [3:0]             head_chan;
  logic [LINEAR_BITS-1:0] head_base;

  logic                   host_latched;
  logic                   host_pending;
  logic                   host_refuse;
  logic [1:0]             host_op_held;
  logic [3:0]             host_chan_held;
  logic [5:0]             host_group_held;
  logic [4:0]             host_branch_held;
  logic [31:0]            host_wdata_held;
  logic [LINEAR_BITS-1:0] host_linear;
  logic [COLUMN_BITS-1:0] host_column;
  logic [2:0]             host_sequence;
  logic                   host_lane;

  bank_state_t            bank_state [2];
  logic [3:0]             bank_chan [2];
  logic [LINEAR_BITS-1:0] bank_base [2];
  logic                   next_bank;

  logic [1:0]             writeback_wanted;
  logic                   load_conflict;
  logic                   load_wanted;
  logic                   job_idle;
  logic                   start_writeback;
  logic                   start_load;
  logic                   job_start;
  logic                   chosen_valid;
  job_kind_t              chosen_kind;
  logic [6:0]             chosen_last;
  logic                   chosen_bank;
  logic [LINEAR_BITS-1:0] chosen_linear;
  logic                   bank_busy;

  logic [2:0]             writeback_sequence;
  logic [1:0]             writeback_sent;
  logic [CHANNELS-1:0]    busy_next;

  // state of the gated sequencer, read here
  job_kind_t              job_kind;
  logic [6:0]             job_step;
  logic [6:0]             job_last;
  logic                   job_bank;
  logic                   job_end;
  logic                   job_busy;
  logic                   job_final;
  logic                   beat_valid;
  logic [2:0]             beat_sequence;

  // run push stage
  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= run_push;
    end
  end

  always_ff @(posedge clk) begin
    push_chan <= run_chan;
    push_base <= group_base(run_chan, run_group);
  end

  // run queue
  assign head_take = queue_filled && !head_valid;
  assign queue_count_next = queue_count + 6'(push_valid) - 6'(head_take);

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue_chan[queue_write_pointer] <= push_chan;
      queue_base[queue_write_pointer] <= push_base;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
      queue_filled <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      queue_filled <= queue_count_next != 6'd0;
      if (push_valid) begin
        queue_valid[queue_write_pointer] <= 1'b1;
        queue_write_pointer <= queue_write_pointer + 5'd1;
      end
      if (head_take) begin
        queue_valid[queue_read_pointer] <= 1'b0;
        queue_read_pointer <= queue_read_pointer + 5'd1;
        head_valid <= 1'b1;
      end else if (start_load) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      head_chan <= queue_chan[queue_read_pointer];
      head_base <= queue_base[queue_read_pointer];
    end
  end

  // host request, checked one cycle after it arrives
  always_ff @(posedge clk) begin
    if (host_valid) begin
      host_op_held <= host_op;
      host_chan_held <= host_chan;
      host_group_held <= host_group;
      host_branch_held <= host_branch;
      host_wdata_held <= host_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_latched <= 1'b0;
      host_pending <= 1'b0;
      host_refuse <= 1'b0;
    end else begin
      host_latched <= host_valid;
      if (host_latched) begin
        host_pending <= 1'b1;
        host_refuse <= host_op_held == 2'd0
                       || host_group_held >= 6'(GROUPS)
                       || 32'(host_chan_held) >= SERVED_CHANNELS
                       || chan_enable[host_chan_held]
                       || chan_busy[host_chan_held];
      end else if (job_end && job_kind inside {JOB_READ, JOB_WRITE, JOB_INIT, JOB_REFUSE}) begin
        host_pending <= 1'b0;
      end
    end
  end

  // Word of the weight within its group, and the macro address. With one
  // lane the word's low bit picks the second macro cycle of the group.
  always_ff @(posedge clk) begin
    if (host_latched) begin
      if (host_op_held == OP_INIT) begin
        host_linear <= group_base(host_chan_held, 6'd0);
      end else if (LANES == 2) begin
        host_linear <= group_base(host_chan_held, host_group_held);
      end else begin
        host_linear <= group_base(host_chan_held, host_group_held) | LINEAR_BITS'(host_branch_held[3]);
      end
    end
  end

  assign host_column = LANES == 2 ? COLUMN_BITS'(host_branch_held[4:3]) : COLUMN_BITS'(host_branch_held[4]);
  assign host_sequence = {1'b0, host_column[0], host_branch_held[2]};
  assign host_lane = LANES == 2 ? host_branch_held[4] : 1'b0;

  // job selection: write-backs first, then loads, then host commands
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      writeback_wanted[bank] = bank_state[bank] == BANK_DRAINED;
    end
  end

  assign load_conflict = bank_state[!next_bank] != BANK_FREE && bank_base[!next_bank] == head_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_wanted <= 1'b0;
    end else begin
      load_wanted <= head_valid && bank_state[next_bank] == BANK_FREE && !load_conflict;
    end
  end

  // The next job is chosen into registers in an idle cycle and starts in the
  // cycle after, so the start itself is a plain register load. Work that a
  // choice has seen is withdrawn only by a job start, and a choice made in
  // the cycle of a start is never used, since the sequencer is busy then.
  assign job_idle = !job_busy;
  assign job_start = job_idle && chosen_valid;
  assign start_writeback = job_start && chosen_kind == JOB_WRITEBACK;
  assign start_load = job_start && chosen_kind == JOB_LOAD;

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= job_idle && (|writeback_wanted || load_wanted || host_pending);
    end
  end

  always_ff @(posedge clk) begin
    chosen_linear <= host_linear;
    chosen_bank <= 1'b0;
    if (|writeback_wanted) begin
      chosen_kind <= JOB_WRITEBACK;
      chosen_last <= WRITEBACK_LAST;
      chosen_bank <= !writeback_wanted[0];
      chosen_linear <= bank_base[!writeback_wanted[0]];
    end else if (load_wanted) begin
      chosen_kind <= JOB_LOAD;
      chosen_last <= LOAD_LAST;
      chosen_bank <= next_bank;
      chosen_linear <= head_base;
    end else if (host_refuse) begin
      chosen_kind <= JOB_REFUSE;
      chosen_last <= 7'd0;
    end else if (host_op_held == OP_READ) begin
      chosen_kind <= JOB_READ;
      chosen_last <= READ_LAST;
    end else if (host_op_held == OP_WRITE) begin
      chosen_kind <= JOB_WRITE;
      chosen_last <= WRITE_LAST;
    end else begin
      chosen_kind <= JOB_INIT;
      chosen_last <= INIT_LAST;
    end
  end

  // banks
  always_ff @(posedge clk) begin
    if (rst) begin
      next_bank <= 1'b0;
      for (int bank = 0; bank < 2; bank++) begin
        bank_state[bank] <= BANK_FREE;
      end
    end else begin
      if (start_load) begin
        next_bank <= !next_bank;
      end
      for (int bank = 0; bank < 2; bank++) begin
        case (bank_state[bank])
          BANK_FREE: begin
            if (start_load && next_bank == 1'(bank)) begin
              bank_state[bank] <= BANK_LOADING;
            end
          end
          BANK_LOADING: begin
            if (job_end && job_kind == JOB_LOAD && job_bank == 1'(bank)) begin
              bank_state[bank] <= BANK_LOADED;
            end
          end
          BANK_LOADED: begin
            if (bank_drained[bank]) begin
              bank_state[bank] <= BANK_DRAINED;
            end
          end
          BANK_DRAINED: begin
            if (start_writeback && chosen_bank == 1'(bank)) begin
              bank_state[bank] <= BANK_WRITING;
            end
          end
          BANK_WRITING: begin
            if (job_end && job_kind == JOB_WRITEBACK && job_bank == 1'(bank)) begin
              bank_state[bank] <= BANK_FREE;
            end
          end
          default: begin
            bank_state[bank] <= BANK_FREE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (start_load && next_bank == 1'(bank)) begin
        bank_chan[bank] <= head_chan;
        bank_base[bank] <= head_base;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_loaded <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_drained[bank]) begin
          bank_loaded[bank] <= 1'b0;
        end else if (job_end && job_kind == JOB_LOAD && job_bank == 1'(bank)) begin
          bank_loaded[bank] <= 1'b1;
        end
      end
    end
  end

  // The store clock runs in reset and while a job can start or is under way.
  // Each of these conditions holds until the last cycle of its job, so the
  // gated registers always see the edge that ends a job.
  always_comb begin
    bank_busy = 1'b0;
    for (int bank = 0; bank < 2; bank++) begin
      bank_busy = bank_busy || bank_state[bank] inside {BANK_LOADING, BANK_DRAINED, BANK_WRITING};
    end
  end

  assign gate_enable = rst || host_pending || load_wanted || bank_busy;

  dcmb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // link requests and host answer
  assign writeback_sequence = job_step[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
      load_bank <= 1'b0;
      load_index <= '0;
      wb_req <= 1'b0;
      wb_bank <= 1'b0;
      wb_index <= '0;
      writeback_sent <= '0;
      host_done <= 1'b0;
      host_error <= 1'b0;
    end else begin
      load_valid <= beat_valid;
      load_bank <= job_bank;
      load_index <= beat_index(beat_sequence);
      wb_req <= job_kind == JOB_WRITEBACK && job_step < 7'(BEATS);
      wb_bank <= job_bank;
      wb_index <= beat_index(writeback_sequence);
      writeback_sent <= writeback_sequence[1:0];
      host_done <= job_end && job_kind inside {JOB_READ, JOB_WRITE, JOB_INIT, JOB_REFUSE};
      host_error <= job_kind == JOB_REFUSE;
    end
  end

  // channel busy: queued, loading, loaded, draining or writing back
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      busy_next[channel] = (push_valid && push_chan == 4'(channel))
                           || (head_valid && head_chan == 4'(channel));
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        busy_next[channel] = busy_next[channel] || (queue_valid[entry] && queue_chan[entry] == 4'(channel));
      end
      for (int bank = 0; bank < 2; bank++) begin
        busy_next[channel] = busy_next[channel] || (bank_state[bank] != BANK_FREE && bank_chan[bank] == 4'(channel));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chan_busy <= '0;
    end else begin
      chan_busy <= busy_next;
    end
  end

  // job sequencer on the gated clock
  logic [LINEAR_BITS-1:0] job_linear;
  logic [ROWS-1:0]        column_row [COLUMNS];
  logic                   plan_valid;
  logic                   plan_write;
  logic                   plan_advance;
  logic [COLUMNS-1:0]     plan_columns;
  logic                   issue_valid;
  logic                   issue_write;
  logic                   issue_advance;
  logic [COLUMNS-1:0]     issue_columns;
  logic                   answer_due;
  logic [1:0]             answer_sequence;
  logic [255:0]           assembly [COLUMNS];
  logic [255:0]           macro_word [ROWS][COLUMNS];
  logic [255:0]           column_word [COLUMNS];
  logic [LANES*128-1:0]   lane_beat;
  logic [LANES*128-1:0]   load_data_held;
  logic [31:0]            host_weight;
  logic [7:0]             assembly_load [COLUMNS];
  logic [1:0]             assembly_source [COLUMNS][8];

  // job_final marks the last step of a job, computed a cycle ahead
  assign job_end = job_final;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      job_busy <= 1'b0;
      job_final <= 1'b0;
    end else if (job_start) begin
      job_busy <= 1'b1;
      job_final <= chosen_last == 7'd0;
    end else if (job_final) begin
      job_busy <= 1'b0;
      job_final <= 1'b0;
    end else if (job_busy) begin
      job_final <= job_step + 7'd1 == job_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      job_kind <= JOB_IDLE;
      job_step <= '0;
    end else if (job_start) begin
      job_kind <= chosen_kind;
      job_step <= '0;
    end else if (job_end) begin
      job_kind <= JOB_IDLE;
    end else if (job_kind != JOB_IDLE) begin
      job_step <= job_step + 7'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (job_start) begin
      job_last <= chosen_last;
      job_bank <= chosen_bank;
      job_linear <= chosen_linear;
      for (int column = 0; column < COLUMNS; column++) begin
        for (int row = 0; row < ROWS; row++) begin
          column_row[column][row] <= chosen_linear[LINEAR_BITS-1:8] == (LINEAR_BITS-8)'(row);
        end
      end
    end else if (issue_valid && issue_advance) begin
      job_linear <= job_linear + LINEAR_BITS'(1);
    end
  end

  // Macro operations of each job, decided in the cycle before the one that
  // issues them, so that the word registers at the macros load from registers.
  always_comb begin
    plan_valid = 1'b0;
    plan_write = 1'b0;
    plan_advance = 1'b0;
    plan_columns = '1;
    if (job_start) begin
      case (chosen_kind)
        JOB_LOAD: begin
          plan_valid = 1'b1;
          plan_advance = 1'b1;
        end
        JOB_READ, JOB_WRITE: begin
          plan_valid = 1'b1;
          plan_columns = COLUMNS'(1) << host_column;
        end
        default: begin
          plan_valid = 1'b0;
        end
      endcase
    end else if (!job_end) begin
      case (job_kind)
        JOB_LOAD: begin
          plan_valid = PARTS == 2 && job_step == 7'd3;
          plan_advance = 1'b1;
        end
        JOB_WRITEBACK: begin
          plan_valid = job_step == 7'd6 || (PARTS == 2 && job_step == 7'd10);
          plan_write = 1'b1;
          plan_advance = 1'b1;
        end
        JOB_WRITE: begin
          plan_valid = job_step == 7'd4;
          plan_write = 1'b1;
          plan_columns = COLUMNS'(1) << host_column;
        end
        JOB_INIT: begin
          plan_valid = job_step < INIT_LAST - 7'd1;
          plan_write = 1'b1;
          plan_advance = 1'b1;
        end
        default: begin
          plan_valid = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= plan_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    issue_write <= plan_write;
    issue_advance <= plan_advance;
    issue_columns <= plan_columns;
  end

  // Macros with their word registers. The output registers follow the
  // macro every cycle, and the macro holds its last read word.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      logic         ram_enable;
      logic         ram_write;
      logic [7:0]   ram_address;
      logic [255:0] ram_write_data;
      logic [255:0] ram_read_data;
      logic [255:0] word_out;

      always_ff @(posedge gated_clk) begin
        if (rst) begin
          ram_enable <= 1'b0;
        end else begin
          ram_enable <= issue_valid && issue_columns[column]
                        && job_linear[LINEAR_BITS-1:8] == (LINEAR_BITS-8)'(row);
        end
      end

      always_ff @(posedge gated_clk) begin
        ram_write <= issue_write;
        ram_address <= job_linear[7:0];
        ram_write_data <= assembly[column];
        word_out <= ram_read_data;
      end

      dcmb_sp_ram u_ram (
        .clk        (gated_clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_write_data),
        .read_data  (ram_read_data)
      );

      assign macro_word[row][column] = word_out;
    end
  end

  // Row of the job. Each column has its own copy of the row select, because
  // one copy would drive every bit of all columns.
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_word[column] = '0;
      for (int row = 0; row < ROWS; row++) begin
        column_word[column] = column_word[column] | ({256{column_row[column][row]}} & macro_word[row][column]);
      end
    end
  end

  // load beats, also used to pick out a host read
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_sequence <= '0;
    end else if (job_start) begin
      beat_valid <= 1'b0;
      beat_sequence <= host_sequence;
    end else if (job_kind == JOB_LOAD && job_step >= 7'd2 && job_step < 7'(BEATS + 2)) begin
      beat_valid <= 1'b1;
      beat_sequence <= beat_valid ? beat_sequence + 3'd1 : 3'd0;
    end else begin
      beat_valid <= 1'b0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      case (beat_sequence[1:0])
        2'd0: lane_beat[128*lane +: 128] = column_word[2*lane][127:0];
        2'd1: lane_beat[128*lane +: 128] = column_word[2*lane][255:128];
        2'd2: lane_beat[128*lane +: 128] = column_word[2*lane + 1][127:0];
        default: lane_beat[128*lane +: 128] = column_word[2*lane + 1][255:128];
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    load_data_held <= lane_beat;
  end

  assign load_data = load_data_held;

  always_comb begin
    host_weight = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int weight = 0; weight < 4; weight++) begin
        if (host_lane == 1'(lane) && host_branch_held[1:0] == 2'(weight)) begin
          host_weight = load_data_held[128*lane + 32*weight +: 32];
        end
      end
    end
  end

  // The weight is taken in the job's last cycle, and host_done follows with it.
  always_ff @(posedge gated_clk) begin
    host_rdata <= host_weight;
  end

  // A write-back beat arrives two cycles after its request, in the cycle
  // after answer_due.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      answer_due <= 1'b0;
    end else begin
      answer_due <= wb_req;
    end
  end

  always_ff @(posedge gated_clk) begin
    answer_sequence <= writeback_sent;
  end

  // Sources of the assembly registers, decided a cycle ahead: write-back
  // beats, the host word read from the macro, then its one new weight, or
  // the initialization value. Each weight has its own enable and source
  // register, so that none of them drives more than 32 bits.
  always_ff @(posedge gated_clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      for (int weight = 0; weight < 8; weight++) begin
        logic from_beat;
        logic from_word;
        logic from_host;
        logic from_fill;
        from_beat = answer_due && answer_sequence == {1'(column % 2), 1'(weight / 4)};
        from_word = job_kind == JOB_WRITE && job_step == 7'd2 && host_column == COLUMN_BITS'(column);
        from_host = job_kind == JOB_WRITE && job_step == 7'd3 && host_column == COLUMN_BITS'(column)
                    && host_branch_held[2:0] == 3'(weight);
        from_fill = job_start && chosen_kind == JOB_INIT;
        if (rst) begin
          assembly_load[column][weight] <= 1'b0;
        end else begin
          assembly_load[column][weight] <= from_beat || from_word || from_host || from_fill;
        end
        if (from_beat) begin
          assembly_source[column][weight] <= SOURCE_BEAT;
        end else if (from_word) begin
          assembly_source[column][weight] <= SOURCE_WORD;
        end else if (from_host) begin
          assembly_source[column][weight] <= SOURCE_HOST;
        end else begin
          assembly_source[column][weight] <= SOURCE_FILL;
        end
      end
    end
  end

  // assembly of the words to write
  always_ff @(posedge gated_clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      for (int weight = 0; weight < 8; weight++) begin
        if (assembly_load[column][weight]) begin
          case (assembly_source[column][weight])
            SOURCE_BEAT: assembly[column][32*weight +: 32] <= wb_data[128*(column/2) + 32*(weight % 4) +: 32];
            SOURCE_WORD: assembly[column][32*weight +: 32] <= column_word[column][32*weight +: 32];
            SOURCE_HOST: assembly[column][32*weight +: 32] <= host_wdata_held;
            default: assembly[column][32*weight +: 32] <= init_weight;
          endcase
        end
      end
    end
  end

  // queue, host and bank checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push_valid && queue_valid[queue_write_pointer]))
        else $error("run queue overflow");
      assert (!(host_valid && (host_latched || host_pending)))
        else $error("host command while another is in progress");
      for (int bank = 0; bank < 2; bank++) begin
        assert (!(bank_drained[bank] && bank_state[bank] != BANK_LOADED))
          else $error("bank %0d drained while not loaded", bank);
      end
    end
  end

endmodule
