// Sample input FIFO and issue

module corr_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic [63:0] smp_data,
  input  logic        period_start,

  input  logic        run,
  input  logic [11:0] period_samples,
  input  logic        arrival_restart,
  input  logic        issue_take,

  output logic        flag,
  output logic        period_boundary,
  output logic        overflow,
  output logic        depart,
  output logic [4:0]  held_samples,

  output logic        issue_valid,
  output logic [7:0]  issue_i,
  output logic [7:0]  issue_q
);

  logic        beat_valid;
  logic [63:0] beat_data;

  logic        storage_clk;
  logic [63:0] storage [4];
  logic [2:0]  stored;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  head_sample;
  logic        departed;

  logic        accept;
  logic        release_beat;
  logic [63:0] head_beat;
  logic [15:0] head_data;

  logic [11:0] arrival_count;
  logic [11:0] arrival_base;
  logic [11:0] arrival_sum;

  logic        sample_valid;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;

  // Capture the port in flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      flag       <= 1'b0;
    end else begin
      beat_valid <= smp_valid;
      flag       <= period_start;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= smp_data;
  end

  // Accept a beat while fewer than four are stored
  // The count already reflects a release at the capture edge, so this is the
  // accept rule of the capture edge applied one cycle later.
  assign accept   = beat_valid && run && (stored != 3'd4);
  assign overflow = beat_valid && run && (stored == 3'd4);

  // Issue from the stored head, or from the new beat when nothing is stored
  assign head_beat    = (stored != 3'd0) ? storage[read_pointer] : beat_data;
  assign head_data    = head_beat[16 * head_sample +: 16];
  assign depart       = run && ((stored != 3'd0) || accept) && !departed;
  assign release_beat = depart && (head_sample == 2'd3);
  assign held_samples = {stored, 2'b00} - {3'b000, head_sample};

  // Update the FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored        <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      head_sample   <= 2'd0;
      departed      <= 1'b0;
    end else if (!run) begin
      stored        <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      head_sample   <= 2'd0;
      departed      <= 1'b0;
    end else begin
      stored   <= stored + {2'b00, accept} - {2'b00, release_beat};
      departed <= depart;
      if (accept) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (release_beat) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (depart) begin
        head_sample <= head_sample + 2'd1;
      end
    end
  end

  // Store the accepted beat
  corr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    storage[write_pointer] <= beat_data;
  end

  // Count arrivals modulo the code period
  // The count runs from 1 to N after the first sample, so it equals N
  // exactly when a whole number of periods has arrived since the reference.
  assign arrival_base = arrival_restart ? 12'd0 : arrival_count;
  assign arrival_sum  = arrival_base + ((beat_valid && run) ? 12'd4 : 12'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_count <= 12'd0;
    end else if (!run) begin
      arrival_count <= 12'd0;
    end else if (arrival_sum > period_samples) begin
      arrival_count <= arrival_sum - period_samples;
    end else begin
      arrival_count <= arrival_sum;
    end
  end

  assign period_boundary = (arrival_count == period_samples);

  // Clamp and register the departing sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      issue_valid  <= 1'b0;
    end else begin
      sample_valid <= depart && issue_take;
      issue_valid  <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (depart) begin
      sample_i <= (head_data[7:0] == 8'h80) ? 8'h81 : head_data[7:0];
      sample_q <= (head_data[15:8] == 8'h80) ? 8'h81 : head_data[15:8];
    end
    issue_i <= sample_i;
    issue_q <= sample_q;
  end

  // Check the issue rate
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(sample_valid && issue_valid))
        else $error("corr_input: samples issued in consecutive cycles");
      assert (!(depart && departed))
        else $error("corr_input: samples left the FIFO in consecutive cycles");
    end
  end

endmodule
