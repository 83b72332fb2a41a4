// Sample capture, run control and stream-by-stream issue to the channelizer.
module fdmd_smp_in (
  input  logic        clk,
  input  logic        clk_front,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [47:0] smp_data,

  input  logic        acq_enable,

  output logic        front_busy,
  output logic        pipe_busy,
  output logic        running,
  output logic        flush_end,         // RUNNING falls at the next edge

  output logic        out_valid,
  output logic [1:0]  out_stream,
  output logic [5:0]  out_branch,
  output logic [11:0] out_sample,
  output logic [1:0]  out_history,
  output logic        out_line
);

  // INPUT CAPTURE

  logic [7:0]  cycle_count;
  logic        sample_valid;
  logic        start_slot;        // cycle_count was 0 to 3 in the sample's cycle
  logic        acq_seen;
  logic        acq_at_sample;
  logic [47:0] sample_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 8'd0;
      sample_valid <= 1'b0;
      start_slot <= 1'b0;
      acq_seen <= 1'b0;
      acq_at_sample <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
      sample_valid <= smp_valid;
      start_slot <= cycle_count[7:2] == 6'd0;
      acq_seen <= acq_enable;
      acq_at_sample <= acq_seen;
    end
  end

  always_ff @(posedge clk_front) begin
    if (smp_valid) begin
      sample_data <= smp_data;
    end
  end

  // RUN CONTROL

  logic       flushing;
  logic [5:0] branch;
  logic [1:0] frame;              // 0, 1, then 2 for every later frame
  logic [2:0] gap;
  logic [1:0] flush_frames;
  logic [5:0] drain;
  logic       zero_set;

  logic start;
  logic take;
  logic set_done;
  logic zero_start;
  logic set_start;
  logic frame_last;
  logic disable_end;
  logic stop;
  logic running_next;

  always_comb begin
    start = !running && sample_valid && start_slot && acq_at_sample;
    take = start || (running && !flushing && sample_valid);
    set_done = !out_valid || out_stream == 2'd3;
    zero_start = flushing && flush_frames != 2'd0 && set_done;
    set_start = take || zero_start;
    frame_last = branch == 6'd63;
    disable_end = take && frame_last && !acq_at_sample;
    stop = running && !flushing && !sample_valid && gap == 3'd7;
    flush_end = flushing && flush_frames == 2'd0 && set_done;
    running_next = (running || start) && !flush_end;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      flushing <= 1'b0;
      branch <= 6'd0;
      frame <= 2'd0;
      drain <= 6'd0;
      front_busy <= 1'b0;
      pipe_busy <= 1'b0;
    end else begin
      running <= running_next;

      if (disable_end || stop) begin
        flushing <= 1'b1;
      end else if (flush_end) begin
        flushing <= 1'b0;
      end

      if (set_start) begin
        branch <= branch + 6'd1;
      end

      if (flush_end) begin
        frame <= 2'd0;
      end else if (set_start && frame_last && !frame[1]) begin
        frame <= frame + 2'd1;
      end

      if (running) begin
        drain <= 6'd63;
      end else if (drain != 6'd0) begin
        drain <= drain - 6'd1;
      end

      // The gate also stays open for the cycle after ACQ_EN falls, so a start judged by acq_at_sample always finds it open.
      front_busy <= acq_enable || acq_seen || running_next;
      pipe_busy <= running_next || running || drain != 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      gap <= 3'd0;
    end else if (running && !flushing) begin
      gap <= gap + 3'd1;
    end

    if (disable_end) begin
      flush_frames <= 2'd2;
    end else if (stop) begin
      flush_frames <= branch == 6'd0 ? 2'd2 : 2'd3;
    end else if (zero_start && frame_last) begin
      flush_frames <= flush_frames - 2'd1;
    end
  end

  // ISSUE

  logic [1:0]  stream_next;
  logic        zero_next;
  logic [11:0] sample_next;

  always_comb begin
    stream_next = set_start ? 2'd0 : out_stream + 2'd1;
    zero_next = set_start ? zero_start : zero_set;
    case (stream_next)
      2'd0: sample_next = sample_data[11:0];
      2'd1: sample_next = sample_data[23:12];
      2'd2: sample_next = sample_data[35:24];
      default: sample_next = sample_data[47:36];
    endcase
    if (zero_next) begin
      sample_next = 12'd0;
    end
  end

  always_ff @(posedge clk_front or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= set_start || (out_valid && out_stream != 2'd3);
    end
  end

  always_ff @(posedge clk_front) begin
    if (set_start || out_valid) begin
      out_stream <= stream_next;
      out_sample <= sample_next;
    end

    if (set_start) begin
      out_branch <= branch;
      out_history <= {frame[1], frame != 2'd0};
      out_line <= frame[1] && take;
      zero_set <= zero_start;
    end
  end

endmodule
