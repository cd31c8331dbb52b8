// Input buffer. Samples are framed into dwells of 64 by count and tag and
// written to two 256x32 SRAMs, alternating between them on every write, so a
// read that loses a clash to a write gets its SRAM in the next cycle. Each of
// the eight dwell slots keeps its tag and the SRAM of its sample 0. The reader
// takes complete dwells in order and sends their samples in time order, one
// per slot, in the phase that brings the cohere output to phase 0.
module ros_input_buffer #(
  parameter int SHARE = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic [15:0] smp_tag,
  output logic        smp_ready,

  input  logic        cfg_valid,
  input  logic        cfg_enable,
  input  logic        bank_available,
  input  logic        record_available,

  output logic        dwell_start,
  output logic [15:0] dwell_tag,
  output logic        dwell_dropped,

  output logic        sample_valid,
  output logic        sample_first,
  output logic [5:0]  sample_index,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q
);

  // Read schedule
  // A read attempt reaches sample_valid four cycles later, and cohere adds
  // five more, so the attempts sit in the phase that lands the cohere output
  // in phase 0. A dwell starts in the cycle before an attempt.
  localparam int COHERE_LATENCY = 5;
  localparam int READ_LATENCY = 4;
  localparam int OUTPUT_PHASE = (SHARE - COHERE_LATENCY % SHARE) % SHARE;
  localparam int ATTEMPT_PHASE = (OUTPUT_PHASE + SHARE - READ_LATENCY % SHARE) % SHARE;
  localparam int START_PHASE = (ATTEMPT_PHASE + SHARE - 1) % SHARE;

  logic [1:0] phase;

  ros_slot_counter #(
    .SHARE (SHARE)
  ) u_slot_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .phase (phase)
  );

  // Sample register at the pins
  logic        sample_held;
  logic [15:0] held_i;
  logic [15:0] held_q;
  logic [15:0] held_tag;
  logic        sample_clock;

  ros_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (smp_ready),
    .test_enable (scan_mode),
    .gated_clk   (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    if (smp_valid) begin
      held_i <= smp_i;
      held_q <= smp_q;
      held_tag <= smp_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_held <= 1'b0;
    end else begin
      sample_held <= smp_valid & smp_ready;
    end
  end

  // Framing
  logic [5:0]  open_count;
  logic [15:0] open_tag;
  logic        open_first;
  logic        write_sram;
  logic [3:0]  write_pointer;
  logic [3:0]  start_pointer;
  logic [3:0]  release_pointer;
  logic        tag_change;
  logic [5:0]  sample_number;
  logic [7:0]  write_address;
  logic        dwell_complete;

  assign tag_change = (open_count != 6'd0) & (held_tag != open_tag);
  assign sample_number = tag_change ? 6'd0 : open_count;
  assign write_address = {write_pointer[2:0], sample_number[5:1]};
  assign dwell_complete = sample_held & (sample_number == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_count <= 6'd0;
      open_first <= 1'b0;
      write_sram <= 1'b0;
      write_pointer <= 4'd0;
      dwell_dropped <= 1'b0;
    end else begin
      dwell_dropped <= sample_held & tag_change;
      if (sample_held) begin
        write_sram <= ~write_sram;
        open_count <= sample_number + 6'd1;
        if (sample_number == 6'd0) begin
          open_first <= write_sram;
        end
      end
      if (dwell_complete) begin
        write_pointer <= write_pointer + 4'd1;
      end
    end
  end

  // Dwell tags and first SRAMs
  logic [15:0] slot_tag [8];
  logic [7:0]  slot_first;
  logic        tag_clock;

  ros_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (sample_held),
    .test_enable (scan_mode),
    .gated_clk   (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    if (sample_held && sample_number == 6'd0) begin
      open_tag <= held_tag;
    end
    if (dwell_complete) begin
      slot_tag[write_pointer[2:0]] <= open_tag;
      slot_first[write_pointer[2:0]] <= open_first;
    end
  end

  // Tag of the next dwell to read, ready a cycle ahead of the start
  // A dwell that completes in this cycle is taken from the open tag, since its
  // slot is written at the same edge.
  logic [15:0] head_tag;

  always_ff @(posedge clk) begin
    if (dwell_complete && write_pointer[2:0] == start_pointer[2:0]) begin
      head_tag <= open_tag;
    end else begin
      head_tag <= slot_tag[start_pointer[2:0]];
    end
  end

  // Ready for the next cycle
  // The sample accepted in this cycle is not known yet, so a ready cycle
  // counts as one more word. All 512 words can still be filled.
  logic [3:0]  slots_held;
  logic [9:0]  words_held;
  logic [10:0] words_demanded;

  assign slots_held = write_pointer - release_pointer;
  assign words_held = {slots_held, open_count};
  assign words_demanded = {1'b0, words_held} + {10'd0, sample_held} + {10'd0, smp_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= cfg_valid & cfg_enable & (words_demanded < 11'd512);
    end
  end

  // Reader start
  logic       reading;
  logic [5:0] read_index;
  logic [2:0] read_slot;
  logic       read_first;
  logic       start;
  logic       attempt;

  assign start = (phase == 2'(START_PHASE)) & ~reading & (write_pointer != start_pointer)
               & bank_available & record_available;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_index <= 6'd0;
      read_slot <= 3'd0;
      read_first <= 1'b0;
      start_pointer <= 4'd0;
      dwell_start <= 1'b0;
      dwell_tag <= 16'd0;
    end else begin
      dwell_start <= start;
      if (start) begin
        reading <= 1'b1;
        read_index <= 6'd0;
        read_slot <= start_pointer[2:0];
        read_first <= slot_first[start_pointer[2:0]];
        start_pointer <= start_pointer + 4'd1;
        dwell_tag <= head_tag;
      end else if (attempt) begin
        read_index <= read_index + 6'd1;
        if (read_index == 6'd63) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // Read attempts and clashes
  // A write always wins its SRAM. The losing read is repeated in the next
  // cycle, when the next write can only go to the other SRAM.
  logic       read_sram;
  logic [7:0] read_address;
  logic       clash;
  logic       retry;
  logic       retry_sram;
  logic [7:0] retry_address;
  logic       retry_last;
  logic       read_last;

  assign attempt = reading & (phase == 2'(ATTEMPT_PHASE));
  assign read_sram = read_first ^ read_index[0];
  assign read_address = {read_slot, read_index[5:1]};
  assign clash = attempt & sample_held & (write_sram == read_sram);
  assign read_last = (attempt & ~clash & (read_index == 6'd63)) | (retry & retry_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry <= 1'b0;
      retry_sram <= 1'b0;
      retry_address <= 8'd0;
      retry_last <= 1'b0;
      release_pointer <= 4'd0;
    end else begin
      retry <= clash;
      if (clash) begin
        retry_sram <= read_sram;
        retry_address <= read_address;
        retry_last <= read_index == 6'd63;
      end
      if (read_last) begin
        release_pointer <= release_pointer + 4'd1;
      end
    end
  end

  // SRAM ports
  logic        write_here0;
  logic        write_here1;
  logic        read_here0;
  logic        read_here1;
  logic        read_issued0;
  logic        read_issued1;
  logic [7:0]  sram_address0;
  logic [7:0]  sram_address1;
  logic [7:0]  waiting_read_address;
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  assign write_here0 = sample_held & ~write_sram;
  assign write_here1 = sample_held & write_sram;
  assign read_here0 = (attempt & ~clash & ~read_sram) | (retry & ~retry_sram);
  assign read_here1 = (attempt & ~clash & read_sram) | (retry & retry_sram);
  assign waiting_read_address = retry ? retry_address : read_address;
  assign sram_address0 = write_here0 ? write_address : waiting_read_address;
  assign sram_address1 = write_here1 ? write_address : waiting_read_address;

  ros_sram_256x32 u_sram0 (
    .clk        (clk),
    .enable     (write_here0 | read_here0),
    .write      (write_here0),
    .address    (sram_address0),
    .write_data ({held_i, held_q}),
    .read_data  (read_data0)
  );

  ros_sram_256x32 u_sram1 (
    .clk        (clk),
    .enable     (write_here1 | read_here1),
    .write      (write_here1),
    .address    (sram_address1),
    .write_data ({held_i, held_q}),
    .read_data  (read_data1)
  );

  // Read data capture at the macro pins
  logic [31:0] captured0;
  logic [31:0] captured1;
  logic        capture_clock0;
  logic        capture_clock1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued0 <= 1'b0;
      read_issued1 <= 1'b0;
    end else begin
      read_issued0 <= read_here0;
      read_issued1 <= read_here1;
    end
  end

  ros_clock_gate u_capture_gate0 (
    .clk         (clk),
    .enable      (read_issued0),
    .test_enable (scan_mode),
    .gated_clk   (capture_clock0)
  );

  ros_clock_gate u_capture_gate1 (
    .clk         (clk),
    .enable      (read_issued1),
    .test_enable (scan_mode),
    .gated_clk   (capture_clock1)
  );

  // The gates alone enable these loads, so nothing but wire follows the
  // 5.3 ns SRAM output.
  always_ff @(posedge capture_clock0) begin
    captured0 <= read_data0;
  end

  always_ff @(posedge capture_clock1) begin
    captured1 <= read_data1;
  end

  // Output pipeline
  // The sample is in its capture register by the third cycle after the
  // attempt, with or without a clash.
  logic [2:0] stage_valid;
  logic [2:0] stage_sram;
  logic [5:0] stage_index [3];
  logic       output_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 3'd0;
      stage_sram <= 3'd0;
      for (int k = 0; k < 3; k++) begin
        stage_index[k] <= 6'd0;
      end
      sample_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], attempt};
      stage_sram <= {stage_sram[1:0], read_sram};
      stage_index[0] <= read_index;
      stage_index[1] <= stage_index[0];
      stage_index[2] <= stage_index[1];
      sample_valid <= stage_valid[2];
    end
  end

  ros_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_mode),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (stage_valid[2]) begin
      sample_first <= stage_index[2] == 6'd0;
      sample_index <= stage_index[2];
      {sample_i, sample_q} <= stage_sram[2] ? captured1 : captured0;
    end
  end

endmodule
