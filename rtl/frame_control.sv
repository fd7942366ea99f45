// Frame sequencer. Each step issues a one-cycle start pulse to its unit and then waits for that
// unit's busy to fall, ignoring busy in the cycle of the pulse itself. A pass alternates capture
// and imaging for 16 firings. The clock gate enables are formed here from the same starts and
// busies, each one forced open while the core is in reset. A stream error from the capture
// abandons the frame once the capture is idle.
module frame_control
  import tfm_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             start_request,
  input  logic             continuous,

  output logic             frame_start,
  output logic             frame_done,
  output logic [2:0]       phase,
  output logic [3:0]       firing,
  output logic             pass,
  output logic             refract_mode,

  output logic             water_start,
  output logic             refill_start,
  output logic             capture_start,
  output logic             capture_marked,
  output logic             image_start,
  output logic             extract_start,
  output logic             out_start,

  input  logic             sequencer_busy,
  input  logic             capture_busy,
  input  logic             capture_first_beat,
  input  logic             capture_error,
  input  logic             accumulate_busy,
  input  logic             accumulate_last_write,
  input  logic [LANES-1:0] lane_busy,
  input  logic             extract_busy,
  input  logic             spline_busy,
  input  logic             out_busy,

  output logic             solver_enable,
  output logic             capture_enable,
  output logic             accumulate_enable,
  output logic [LANES-1:0] lane_enable,
  output logic             extract_enable,
  output logic             spline_enable,
  output logic             corner_enable,
  output logic             out_enable,

  output logic [31:0]      frame_cycles,
  output logic [31:0]      turnaround_cycles
);

  logic        launch;
  logic        imaging;
  logic        step_busy;
  logic        step_pulse;
  logic        step_done;
  logic        restart;
  logic        abandon;

  logic        frame_seen;
  logic [31:0] frame_elapsed;
  logic        turnaround_running;
  logic [31:0] turnaround_elapsed;

  // Busy of the current step
  always_comb begin
    step_busy = 1'b0;
    step_pulse = 1'b0;
    case (phase)
      PHASE_WATER, PHASE_REFILL: begin
        step_busy = sequencer_busy;
        step_pulse = water_start | refill_start;
      end
      PHASE_SURFACE, PHASE_FLAW: begin
        step_busy = imaging ? accumulate_busy : capture_busy;
        step_pulse = image_start | capture_start;
      end
      PHASE_EXTRACT: begin
        step_busy = extract_busy | spline_busy;
        step_pulse = extract_start;
      end
      PHASE_OUT: begin
        step_busy = out_busy;
        step_pulse = out_start;
      end
      default: begin
      end
    endcase
  end

  assign step_done = ~launch & ~step_pulse & ~step_busy;
  assign restart = (phase == PHASE_OUT || abandon) && step_done && continuous;

  // Phase sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      launch <= 1'b0;
      abandon <= 1'b0;
      imaging <= 1'b0;
      firing <= '0;
      pass <= 1'b0;
      refract_mode <= 1'b0;
      frame_start <= 1'b0;
      frame_done <= 1'b0;
      water_start <= 1'b0;
      refill_start <= 1'b0;
      capture_start <= 1'b0;
      capture_marked <= 1'b0;
      image_start <= 1'b0;
      extract_start <= 1'b0;
      out_start <= 1'b0;
    end
    else begin
      frame_start <= 1'b0;
      frame_done <= 1'b0;
      water_start <= 1'b0;
      refill_start <= 1'b0;
      capture_start <= 1'b0;
      capture_marked <= 1'b0;
      image_start <= 1'b0;
      extract_start <= 1'b0;
      out_start <= 1'b0;

      case (phase)
        PHASE_IDLE: begin
          if (start_request) begin
            frame_start <= 1'b1;
            phase <= PHASE_WATER;
            launch <= 1'b1;
          end
        end

        PHASE_WATER: begin
          if (launch) begin
            water_start <= 1'b1;
            refract_mode <= 1'b0;
            launch <= 1'b0;
          end
          else if (step_done) begin
            phase <= PHASE_SURFACE;
            pass <= 1'b0;
            firing <= '0;
            imaging <= 1'b0;
            launch <= 1'b1;
          end
        end

        PHASE_SURFACE, PHASE_FLAW: begin
          if (capture_error) begin
            abandon <= 1'b1;
          end
          if (launch) begin
            image_start <= imaging;
            capture_start <= ~imaging;
            capture_marked <= ~imaging && phase == PHASE_SURFACE && firing == 4'd0;
            launch <= 1'b0;
          end
          else if (step_done && abandon) begin
            abandon <= 1'b0;
            pass <= 1'b0;
            imaging <= 1'b0;
            firing <= '0;
            if (restart) begin
              frame_start <= 1'b1;
              phase <= PHASE_WATER;
              launch <= 1'b1;
            end
            else begin
              phase <= PHASE_IDLE;
            end
          end
          else if (step_done) begin
            launch <= 1'b1;
            imaging <= ~imaging;
            if (imaging) begin
              firing <= firing + 4'd1;
              if (firing == 4'd15) begin
                phase <= (phase == PHASE_SURFACE) ? PHASE_EXTRACT : PHASE_OUT;
              end
            end
          end
        end

        PHASE_EXTRACT: begin
          if (launch) begin
            extract_start <= 1'b1;
            launch <= 1'b0;
          end
          else if (step_done) begin
            phase <= PHASE_REFILL;
            launch <= 1'b1;
          end
        end

        PHASE_REFILL: begin
          if (launch) begin
            refill_start <= 1'b1;
            refract_mode <= 1'b1;
            launch <= 1'b0;
          end
          else if (step_done) begin
            phase <= PHASE_FLAW;
            pass <= 1'b1;
            firing <= '0;
            imaging <= 1'b0;
            launch <= 1'b1;
          end
        end

        PHASE_OUT: begin
          if (launch) begin
            out_start <= 1'b1;
            launch <= 1'b0;
          end
          else if (step_done) begin
            frame_done <= 1'b1;
            pass <= 1'b0;
            if (restart) begin
              frame_start <= 1'b1;
              phase <= PHASE_WATER;
              launch <= 1'b1;
            end
            else begin
              phase <= PHASE_IDLE;
            end
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Clock gate enables
  assign solver_enable = water_start | refill_start | sequencer_busy | rst;
  assign capture_enable = capture_start | capture_busy | rst;
  assign accumulate_enable = image_start | accumulate_busy | rst;
  assign extract_enable = extract_start | extract_busy | rst;
  assign spline_enable = extract_start | extract_busy | spline_busy | rst;
  assign corner_enable = image_start | accumulate_busy | rst;
  assign out_enable = out_start | out_busy | rst;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_enable
    assign lane_enable[lane] = image_start | lane_busy[lane] | rst;
  end

  // Frame length, start to start
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_seen <= 1'b0;
      frame_elapsed <= '0;
      frame_cycles <= '0;
    end
    else if (frame_start) begin
      frame_seen <= 1'b1;
      frame_elapsed <= 32'd1;
      if (frame_seen) begin
        frame_cycles <= frame_elapsed;
      end
    end
    else if (frame_elapsed != '1) begin
      frame_elapsed <= frame_elapsed + 32'd1;
    end
  end

  // Surface turnaround, last surface write to first flaw beat
  always_ff @(posedge clk) begin
    if (rst) begin
      turnaround_running <= 1'b0;
      turnaround_elapsed <= '0;
      turnaround_cycles <= '0;
    end
    else if (accumulate_last_write && phase == PHASE_SURFACE) begin
      turnaround_running <= 1'b1;
      turnaround_elapsed <= 32'd1;
    end
    else if (turnaround_running) begin
      if (capture_first_beat && phase == PHASE_FLAW) begin
        turnaround_running <= 1'b0;
        turnaround_cycles <= turnaround_elapsed;
      end
      else if (turnaround_elapsed != '1) begin
        turnaround_elapsed <= turnaround_elapsed + 32'd1;
      end
    end
  end

endmodule
