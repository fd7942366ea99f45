// Test scene and generated A-scan data for the top-level testbench
package tfm_scene_pkg;

  localparam int FIRINGS = 16;
  localparam int CHANNELS = 16;
  localparam int SAMPLES = 512;
  localparam int MAX_FLAWS = 4;
  localparam real PI = 3.14159265358979323846;

  // Register image of the geometry
  logic [15:0] reg_elem_x0;
  logic [15:0] reg_elem_pitch;
  logic [15:0] reg_probe_z;
  logic [15:0] reg_slow_water;
  logic [15:0] reg_slow_part;
  logic [15:0] reg_d_min;
  logic [8:0] reg_surf_gate_start;
  logic [8:0] reg_surf_gate_end;
  logic [8:0] reg_flaw_gate_start;
  logic [8:0] reg_flaw_gate_end;
  logic [5:0] reg_surf_row_min;
  logic [5:0] reg_surf_row_max;
  logic [2:0] reg_track_win;

  // Physical scene, pixel units
  real surface_z0;
  real surface_slope;
  int flaw_count;
  real flaw_x [MAX_FLAWS];
  real flaw_z [MAX_FLAWS];
  real surface_amplitude;
  real flaw_amplitude;
  int noise_amplitude;

  // Pulse shape in samples, and the power of the element directivity
  real pulse_sigma = 3.0;
  real pulse_period = 24.0;
  real directivity_power = 2.0;

  shortint samples [FIRINGS][CHANNELS][SAMPLES];
  real surface_time [FIRINGS][CHANNELS];
  real surface_gain [FIRINGS][CHANNELS];
  real flaw_time [FIRINGS][CHANNELS][MAX_FLAWS];
  real flaw_gain [FIRINGS][CHANNELS][MAX_FLAWS];
  real latest_echo;

  function automatic real signed_fixed(logic [15:0] value, int fraction);
    return real'($signed(value)) / real'(1 << fraction);
  endfunction

  function automatic real unsigned_fixed(logic [15:0] value, int fraction);
    return real'(value) / real'(1 << fraction);
  endfunction

  function automatic real element_x(int element);
    return signed_fixed(reg_elem_x0, 8) + real'(element) * signed_fixed(reg_elem_pitch, 8);
  endfunction

  function automatic real probe_depth();
    return signed_fixed(reg_probe_z, 8);
  endfunction

  function automatic real water_slowness();
    return unsigned_fixed(reg_slow_water, 12);
  endfunction

  function automatic real part_slowness();
    return unsigned_fixed(reg_slow_part, 12);
  endfunction

  function automatic real surface_depth(real x);
    return surface_z0 + surface_slope * x;
  endfunction

  function automatic real distance(real xa, real za, real xb, real zb);
    return $sqrt((xa - xb) * (xa - xb) + (za - zb) * (za - zb));
  endfunction

  // Specular water path, element a to the surface and back to element b
  function automatic real specular_cost(real xa, real xb, real x);
    real z;
    z = surface_depth(x);
    return water_slowness() * (distance(xa, probe_depth(), x, z) + distance(x, z, xb, probe_depth()));
  endfunction

  // Refracted one-way path, element to a point below the surface
  function automatic real refracted_cost(real xe, real xp, real zp, real x);
    real z;
    z = surface_depth(x);
    return water_slowness() * distance(xe, probe_depth(), x, z) + part_slowness() * distance(x, z, xp, zp);
  endfunction

  // Both costs are convex along a straight surface, so a ternary search finds the minimum.
  function automatic real specular_point(real xa, real xb);
    real low;
    real high;
    real left;
    real right;
    low = -256.0;
    high = 320.0;
    for (int step = 0; step < 120; step++) begin
      left = low + (high - low) / 3.0;
      right = high - (high - low) / 3.0;
      if (specular_cost(xa, xb, left) < specular_cost(xa, xb, right))
        high = right;
      else
        low = left;
    end
    return (low + high) / 2.0;
  endfunction

  function automatic real entry_point(real xe, real xp, real zp);
    real low;
    real high;
    real left;
    real right;
    low = -256.0;
    high = 320.0;
    for (int step = 0; step < 120; step++) begin
      left = low + (high - low) / 3.0;
      right = high - (high - low) / 3.0;
      if (refracted_cost(xe, xp, zp, left) < refracted_cost(xe, xp, zp, right))
        high = right;
      else
        low = left;
    end
    return (low + high) / 2.0;
  endfunction

  // Element directivity, a power of the cosine from the probe normal, keeps steep pairs weak
  function automatic real directivity(real xe, real x);
    real height;
    real cosine_squared;
    height = surface_depth(x) - probe_depth();
    cosine_squared = (height * height) / ((x - xe) * (x - xe) + height * height);
    return cosine_squared ** directivity_power;
  endfunction

  function automatic real pulse(real offset);
    if (offset > 6.0 * pulse_sigma || offset < -6.0 * pulse_sigma)
      return 0.0;
    return $exp(-offset * offset / (2.0 * pulse_sigma * pulse_sigma)) * $cos(2.0 * PI * offset / pulse_period);
  endfunction

  // Small repeatable noise keeps exact ties out of the surface image
  function automatic int noise(int firing, int channel, int sample);
    int unsigned hash;
    hash = 32'h9e3779b9 * (firing * 8191 + channel * 131071 + sample * 524287 + 17);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h85ebca6b;
    hash = hash ^ (hash >> 13);
    if (noise_amplitude == 0)
      return 0;
    return int'(hash % (2 * noise_amplitude + 1)) - noise_amplitude;
  endfunction

  // The image of a specular plane peaks about half a row toward the probe, so the echo plane of
  // the flat scene lies at 20.8 rows to put the imaged surface between rows 20 and 21.
  function automatic void flat_scene();
    reg_elem_x0 = 16'hFA00;
    reg_elem_pitch = 16'h0500;
    reg_probe_z = 16'h0400;
    reg_slow_water = 16'h4000;
    reg_slow_part = 16'h2000;
    reg_d_min = 16'h0400;
    reg_surf_gate_start = 9'd60;
    reg_surf_gate_end = 9'd400;
    reg_flaw_gate_start = 9'd150;
    reg_flaw_gate_end = 9'd511;
    reg_surf_row_min = 6'd10;
    reg_surf_row_max = 6'd44;
    reg_track_win = 3'd2;
    surface_z0 = 20.8;
    surface_slope = 0.0;
    flaw_count = 3;
    flaw_x[0] = 24.0;
    flaw_z[0] = 36.0;
    flaw_x[1] = 40.0;
    flaw_z[1] = 44.0;
    flaw_x[2] = 17.0;
    flaw_z[2] = 51.0;
    surface_amplitude = 6000.0;
    flaw_amplitude = 2500.0;
    noise_amplitude = 6;
  endfunction

  // Plane through depth centre at x = 32
  function automatic void sloped_scene(real slope, real centre);
    flat_scene();
    surface_slope = slope;
    surface_z0 = centre - 32.0 * slope;
  endfunction

  function automatic void generate_samples();
    real value;
    real x;
    real entry [CHANNELS][MAX_FLAWS];
    latest_echo = 0.0;
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < flaw_count; k++)
        entry[c][k] = entry_point(element_x(c), flaw_x[k], flaw_z[k]);
    for (int f = 0; f < FIRINGS; f++)
      for (int c = 0; c < CHANNELS; c++) begin
        x = specular_point(element_x(f), element_x(c));
        surface_time[f][c] = specular_cost(element_x(f), element_x(c), x);
        surface_gain[f][c] = directivity(element_x(f), x) * directivity(element_x(c), x);
        if (surface_time[f][c] > latest_echo)
          latest_echo = surface_time[f][c];
        for (int k = 0; k < flaw_count; k++) begin
          flaw_time[f][c][k] = refracted_cost(element_x(f), flaw_x[k], flaw_z[k], entry[f][k])
                             + refracted_cost(element_x(c), flaw_x[k], flaw_z[k], entry[c][k]);
          flaw_gain[f][c][k] = directivity(element_x(f), entry[f][k]) * directivity(element_x(c), entry[c][k]);
          if (flaw_time[f][c][k] > latest_echo)
            latest_echo = flaw_time[f][c][k];
        end
      end

    for (int f = 0; f < FIRINGS; f++)
      for (int c = 0; c < CHANNELS; c++)
        for (int n = 0; n < SAMPLES; n++) begin
          value = surface_amplitude * surface_gain[f][c] * pulse(real'(n) - surface_time[f][c]);
          for (int k = 0; k < flaw_count; k++)
            value += flaw_amplitude * flaw_gain[f][c][k] * pulse(real'(n) - flaw_time[f][c][k]);
          samples[f][c][n] = shortint'(int'(value) + noise(f, c, n));
        end
  endfunction

  // Beat b of a firing: sample b / 4 of channels 4g..4g+3, g = b mod 4
  function automatic logic [63:0] beat_data(int firing, int beat);
    logic [63:0] data;
    int group;
    int sample;
    group = beat & 3;
    sample = beat >> 2;
    for (int j = 0; j < 4; j++)
      data[16 * j +: 16] = samples[firing][4 * group + j][sample];
    return data;
  endfunction

endpackage
