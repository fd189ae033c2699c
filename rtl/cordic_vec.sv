// Pipelined vectoring CORDIC giving the phase and magnitude of each sample.
module cordic_vec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_valid,
  input  logic        in_ovr,
  output logic [15:0] phase,
  output logic [15:0] magnitude,
  output logic        out_valid,
  output logic        out_ovr
);

  localparam int ROTATIONS = 16;
  localparam int STAGES    = ROTATIONS / 2;

  // Rounded atan(2^-i) with 2^18 per turn
  function automatic logic [17:0] angle(input int step);
    case (step)
      0:       return 18'd32768;
      1:       return 18'd19344;
      2:       return 18'd10221;
      3:       return 18'd5188;
      4:       return 18'd2604;
      5:       return 18'd1303;
      6:       return 18'd652;
      7:       return 18'd326;
      8:       return 18'd163;
      9:       return 18'd81;
      10:      return 18'd41;
      11:      return 18'd20;
      12:      return 18'd10;
      13:      return 18'd5;
      14:      return 18'd3;
      default: return 18'd1;
    endcase
  endfunction

  typedef struct packed {
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic        [17:0] z;
  } vector_t;

  function automatic vector_t rotate(input vector_t current, input int step,
                                     input logic y_negative);
    vector_t rotated;
    logic signed [19:0] x_shifted;
    logic signed [19:0] y_shifted;
    x_shifted = current.x >>> step;
    y_shifted = current.y >>> step;
    if (y_negative) begin
      rotated.x = current.x - y_shifted;
      rotated.y = current.y + x_shifted;
      rotated.z = current.z - angle(step);
    end else begin
      rotated.x = current.x + y_shifted;
      rotated.y = current.y - x_shifted;
      rotated.z = current.z + angle(step);
    end
    return rotated;
  endfunction

  vector_t [STAGES:0]   vector_q;        // S1 to S9
  logic    [STAGES:0]   valid_q;
  logic    [STAGES:0]   ovr_q;
  logic    [15:0]       phase_q;
  logic    [15:0]       magnitude_q;
  logic                 out_valid_q;
  logic                 out_ovr_q;

  // S1 FOLD INTO THE RIGHT HALF-PLANE
  vector_t folded;

  always_comb begin
    if (in_i[15]) begin
      folded.x = -{{2{in_i[15]}}, in_i, 2'b00};
      folded.y = -{{2{in_q[15]}}, in_q, 2'b00};
      folded.z = 18'h20000;
    end else begin
      folded.x = {{2{in_i[15]}}, in_i, 2'b00};
      folded.y = {{2{in_q[15]}}, in_q, 2'b00};
      folded.z = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_q[0] <= '0;
      valid_q[0]  <= 1'b0;
      ovr_q[0]    <= 1'b0;
    end else begin
      vector_q[0] <= folded;
      valid_q[0]  <= in_valid;
      ovr_q[0]    <= in_ovr;
    end
  end

  // S2 TO S9 MICRO-ROTATIONS
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    vector_t first;
    vector_t second_y_positive;
    vector_t second_y_negative;
    vector_t second;

    // Both directions of the second rotation are built while the first
    // rotation's y sign settles, and the sign only picks the result. The pick
    // is an AND-OR, not a mux, because opt_share folds adders that feed a mux
    // back into one add/subtract steered by the sign.
    always_comb begin
      first             = rotate(vector_q[stage], 2 * stage, vector_q[stage].y[19]);
      second_y_positive = rotate(first, 2 * stage + 1, 1'b0);
      second_y_negative = rotate(first, 2 * stage + 1, 1'b1);
      second            = (second_y_positive & ~{$bits(vector_t){first.y[19]}})
                        | (second_y_negative & {$bits(vector_t){first.y[19]}});
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        vector_q[stage + 1] <= '0;
        valid_q[stage + 1]  <= 1'b0;
        ovr_q[stage + 1]    <= 1'b0;
      end else begin
        vector_q[stage + 1] <= second;
        valid_q[stage + 1]  <= valid_q[stage];
        ovr_q[stage + 1]    <= ovr_q[stage];
      end
    end
  end

  // S10 ROUNDING
  logic [15:0] phase_rounded;
  logic [15:0] magnitude_rounded;

  // Round half up: (z + 2) >> 2 and (x + 4) >> 3, with x below 2^19
  assign phase_rounded     = vector_q[STAGES].z[17:2] + 16'(vector_q[STAGES].z[1]);
  assign magnitude_rounded = vector_q[STAGES].x[18:3] + 16'(vector_q[STAGES].x[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q     <= '0;
      magnitude_q <= '0;
      out_valid_q <= 1'b0;
      out_ovr_q   <= 1'b0;
    end else begin
      phase_q     <= phase_rounded;
      magnitude_q <= magnitude_rounded;
      out_valid_q <= valid_q[STAGES];
      out_ovr_q   <= ovr_q[STAGES];
    end
  end

  assign phase     = phase_q;
  assign magnitude = magnitude_q;
  assign out_valid = out_valid_q;
  assign out_ovr   = out_ovr_q;

endmodule
