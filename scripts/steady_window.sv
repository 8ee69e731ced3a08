`timescale 1ns/1ps

module steady_window (
  input  logic clk,
  input  logic idle_run,
  input  logic idle_span,
  input  logic sample_taken,
  input  int   open_beat,
  input  int   close_beat,
  output logic open,
  output logic closed
);

  int beats = 0;
  longint cycles = 0;
  realtime open_time = 0.0;

  initial begin
    open = 1'b0;
    closed = 1'b0;
  end

  // edges of the window fall between clock edges, as the bench's own monitors sample
  always @(negedge clk) begin
    if (!open && !closed) begin
      if (idle_run ? idle_span : sample_taken && beats == open_beat) begin
        open = 1'b1;
        open_time = $realtime;
      end
    end else if (open) begin
      if (idle_run ? !idle_span : sample_taken && beats == close_beat) begin
        open = 1'b0;
        closed = 1'b1;
        $display("window from %0.3f ns to %0.3f ns, %0d core cycles", open_time, $realtime, cycles);
      end
    end
    if (sample_taken) beats++;
  end

  always @(posedge clk) begin
    if (open) cycles++;
  end

endmodule
