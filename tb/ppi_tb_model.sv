// Conversion predictor for the testbench

module ppi_tb_model;
  import ppi_pkg::*;

  localparam int RECURSION_LIMIT = 32;
  localparam int SEED_INTERVAL = 64;

  // memory image, [y][x]
  logic [3:0] image [0:511][0:511];

  // samples of the next spoke
  logic [7:0] samples [0:SPOKE_SAMPLES-1];

  // register sets, and the set that the setup holds for the next spoke
  logic [31:0] shadow [0:15];
  logic [31:0] committed [0:15];
  logic [31:0] held [0:15];
  logic [1:0] control;

  // applied origin and pending recenter
  int origin_x;
  int origin_y;
  bit origin_pending;

  // setup state
  bit seeded_before;
  int previous_bearing;
  longint cos_value;
  longint sin_value;
  int spoke_index;
  int previous_step;
  int previous_north_up;

  // results of the last spoke
  int last_updates;
  int last_update_sample;
  int last_delta;
  bit standby_guessed;
  bit last_seed;
  bit last_gap_enable;
  bit last_cleared;

  longint atan_table [0:15];
  longint table_cos [-RECURSION_LIMIT:RECURSION_LIMIT];
  longint table_sin [-RECURSION_LIMIT:RECURSION_LIMIT];

  function automatic longint round_nearest(real value);
    return longint'($floor(value + 0.5));
  endfunction

  function automatic longint wrap_signed(longint value, int bits);
    longint masked;
    masked = value & ((64'sd1 <<< bits) - 1);
    if (masked[bits-1])
      masked = masked - (64'sd1 <<< bits);
    return masked;
  endfunction

  // Fill the arctangent and rotation tables
  initial begin
    real pi;
    real angle;
    pi = 3.14159265358979323846;
    for (int i = 0; i < 16; i++)
      atan_table[i] = round_nearest($atan(2.0 ** (-i)) / (2.0 * pi) * 16777216.0);
    for (int d = -RECURSION_LIMIT; d <= RECURSION_LIMIT; d++) begin
      angle = 2.0 * pi * d / 65536.0;
      table_cos[d] = round_nearest($cos(angle) * 65536.0);
      table_sin[d] = round_nearest($sin(angle) * 65536.0);
    end
    reset_core();
  end

  function automatic void clear_image();
    for (int y = 0; y < 512; y++)
      for (int x = 0; x < 512; x++)
        image[y][x] = 4'd0;
  endfunction

  // Return every setting and the image to the state after a core reset
  function automatic void reset_core();
    for (int i = 0; i < 16; i++)
      shadow[i] = 32'd0;
    shadow[REG_RANGE_STEP] = 32'h0000_4000;
    shadow[REG_GAP] = 32'd1024;
    shadow[REG_INTENSITY] = 32'd16;
    for (int i = 0; i < 16; i++) begin
      committed[i] = shadow[i];
      held[i] = shadow[i];
    end
    control = 2'b11;
    origin_x = 0;
    origin_y = 0;
    origin_pending = 1'b0;
    previous_step = 32'h4000;
    previous_north_up = 0;
    reset_setup();
    clear_image();
  endfunction

  // Return the spoke setup to its state after reset, as a vid reset does
  function automatic void reset_setup();
    seeded_before = 1'b0;
    previous_bearing = 0;
    cos_value = 0;
    sin_value = 0;
    spoke_index = 0;
  endfunction

  function automatic logic [31:0] writable_mask(logic [6:0] register);
    case (register)
      REG_ORIGIN: return 32'h01FF_01FF;
      REG_OFFSET: return 32'hFFFF_FFFF;
      REG_TRANSLATION: return 32'hFFFF_FFFF;
      REG_RANGE_STEP: return 32'h0001_FFFF;
      REG_GAP: return 32'h0000_07FF;
      REG_INTENSITY: return 32'h0000_00FF;
      REG_DECAY: return 32'h000F_FFFF;
      default: return 32'd0;
    endcase
  endfunction

  function automatic void write_register(logic [6:0] register, logic [31:0] data);
    if (register == REG_CONTROL)
      control = data[1:0];
    else if (register == REG_COMMIT)
      commit();
    else
      shadow[register] = data & writable_mask(register);
  endfunction

  // Return what a read of a settings register gives, or -1 for others
  function automatic longint read_register(logic [6:0] register);
    if (register == REG_ID)
      return longint'(ID_VALUE);
    if (register == REG_CONTROL)
      return longint'(control);
    if (register == REG_COMMIT)
      return 0;
    if (writable_mask(register) != 32'd0)
      return longint'(shadow[register]);
    return -1;
  endfunction

  // A commit that moves the origin starts a recenter, and spokes keep the held set until it ends
  function automatic void commit();
    for (int i = 0; i < 16; i++)
      committed[i] = shadow[i];
    if ((committed[REG_ORIGIN][8:0] != origin_x[8:0]) || (committed[REG_ORIGIN][24:16] != origin_y[8:0]))
      origin_pending = 1'b1;
  endfunction

  function automatic void clear_columns(int first, int count);
    for (int x = first; x < first + count; x++)
      for (int y = 0; y < 512; y++)
        image[y][x & 511] = 4'd0;
  endfunction

  function automatic void clear_rows(int first, int count);
    for (int y = first; y < first + count; y++)
      for (int x = 0; x < 512; x++)
        image[y & 511][x] = 4'd0;
  endfunction

  function automatic void decay(int step);
    for (int y = 0; y < 512; y++)
      for (int x = 0; x < 512; x++)
        image[y][x] = int'(image[y][x]) > step ? 4'(int'(image[y][x]) - step) : 4'd0;
  endfunction

  // Apply a pending origin with its band clear
  function automatic void frame_boundary();
    int new_x;
    int new_y;
    int shift_x;
    int shift_y;
    if (!origin_pending)
      return;
    new_x = int'(committed[REG_ORIGIN][8:0]);
    new_y = int'(committed[REG_ORIGIN][24:16]);
    shift_x = int'(wrap_signed(longint'(new_x - origin_x), 9));
    shift_y = int'(wrap_signed(longint'(new_y - origin_y), 9));
    if (shift_x >= 256 || shift_x <= -256 || shift_y >= 256 || shift_y <= -256) begin
      clear_image();
    end else begin
      if (shift_x > 0)
        clear_columns(origin_x, shift_x);
      else if (shift_x < 0)
        clear_columns(new_x, -shift_x);
      if (shift_y > 0)
        clear_rows(origin_y, shift_y);
      else if (shift_y < 0)
        clear_rows(new_y, -shift_y);
    end
    origin_x = new_x;
    origin_y = new_y;
    origin_pending = 1'b0;
    for (int i = 0; i < 16; i++)
      held[i] = committed[i];
  endfunction

  function automatic void cordic(int bearing, output longint cos_result, output longint sin_result);
    longint x;
    longint y;
    longint z;
    longint next_x;
    int quadrant;
    quadrant = (bearing >> 14) & 3;
    x = 39797;
    y = 0;
    z = longint'(bearing & 16'h3FFF) <<< 8;
    for (int i = 0; i < 16; i++) begin
      if (z >= 0) begin
        next_x = x - (y >>> i);
        y = y + (x >>> i);
        z = z - atan_table[i];
      end else begin
        next_x = x + (y >>> i);
        y = y - (x >>> i);
        z = z + atan_table[i];
      end
      x = next_x;
    end
    case (quadrant)
      0: begin cos_result = x;  sin_result = y;  end
      1: begin cos_result = -y; sin_result = x;  end
      2: begin cos_result = -x; sin_result = -y; end
      default: begin cos_result = y; sin_result = -x; end
    endcase
  endfunction

  function automatic void rotate(longint c, longint s, int d, output longint c_out, output longint s_out);
    c_out = (c * table_cos[d] - s * table_sin[d]) >>> 16;
    s_out = (s * table_cos[d] + c * table_sin[d]) >>> 16;
  endfunction

  function automatic int intensity(int sample, int threshold);
    if (sample < threshold)
      return 0;
    if ((sample >> 4) == 0)
      return 1;
    return sample >> 4;
  endfunction

  function automatic void update_pixel(longint sx, longint sy, int value);
    int x;
    int y;
    x = int'((sx + origin_x) & 511);
    y = int'((sy + origin_y) & 511);
    if (value > int'(image[y][x]))
      image[y][x] = value[3:0];
    last_updates++;
  endfunction

  // Convert one spoke from samples[] into the image, as setup and walker do
  // standby: 0 the walker was busy, 1 it was idle past standby, 2 too near to tell
  function automatic void spoke(int azimuth, int heading, int standby);
    int step;
    int north_up;
    int bearing;
    int delta;
    int gap;
    bit seed;
    longint gap_cos;
    longint gap_sin;
    longint dx;
    longint dy;
    longint gdx;
    longint gdy;
    longint x0;
    longint y0;
    longint x;
    longint y;
    longint gx;
    longint gy;
    longint sx;
    longint sy;
    longint gsx;
    longint gsy;
    int value;
    int gap_start;
    int threshold;
    bit in_window;

    // latch the committed set unless a recenter is pending
    if (!origin_pending)
      for (int i = 0; i < 16; i++)
        held[i] = committed[i];
    step = int'(held[REG_RANGE_STEP][15:0]);
    north_up = int'(held[REG_RANGE_STEP][16]);
    gap_start = int'(held[REG_GAP][10:0]);
    threshold = int'(held[REG_INTENSITY][7:0]);
    bearing = (azimuth + (north_up != 0 ? heading : 0)) & 16'hFFFF;

    // choose seed or recursion
    delta = 0;
    seed = !seeded_before || standby == 1 || (spoke_index % SEED_INTERVAL == 0);
    if (!seed) begin
      delta = int'(wrap_signed(longint'(bearing - previous_bearing), 16));
      if (delta > RECURSION_LIMIT || delta < -RECURSION_LIMIT) begin
        seed = 1'b1;
        delta = 0;
      end
    end
    standby_guessed = standby == 2 && !seed;
    if (seed)
      cordic(bearing, cos_value, sin_value);
    else
      rotate(cos_value, sin_value, delta, cos_value, sin_value);
    gap = delta >>> 1;
    rotate(cos_value, sin_value, -gap, gap_cos, gap_sin);
    seeded_before = 1'b1;
    previous_bearing = bearing;
    spoke_index++;

    // clear on a change of scale or orientation
    last_cleared = (step != previous_step) || (north_up != previous_north_up);
    if (last_cleared)
      clear_image();
    previous_step = step;
    previous_north_up = north_up;

    // step vectors and spoke origin
    dx = wrap_signed((longint'(step) * sin_value) >>> 16, ACC_BITS);
    dy = wrap_signed(-((longint'(step) * cos_value) >>> 16), ACC_BITS);
    gdx = wrap_signed((longint'(step) * gap_sin) >>> 16, ACC_BITS);
    gdy = wrap_signed(-((longint'(step) * gap_cos) >>> 16), ACC_BITS);
    x0 = wrap_signed((longint'(256) <<< 16) + (longint'($signed(held[REG_OFFSET][15:0])) <<< 12)
                     + (longint'($signed(held[REG_TRANSLATION][15:0])) <<< 12), ACC_BITS);
    y0 = wrap_signed((longint'(256) <<< 16) + (longint'($signed(held[REG_OFFSET][31:16])) <<< 12)
                     + (longint'($signed(held[REG_TRANSLATION][31:16])) <<< 12), ACC_BITS);

    // walk both lanes
    last_updates = 0;
    last_update_sample = -1;
    x = x0;
    y = y0;
    gx = x0;
    gy = y0;
    for (int n = 0; n < SPOKE_SAMPLES; n++) begin
      value = intensity(int'(samples[n]), threshold);
      sx = x >>> 16;
      sy = y >>> 16;
      in_window = sx >= 0 && sx <= 511 && sy >= 0 && sy <= 511;
      if (value != 0 && in_window) begin
        update_pixel(sx, sy, value);
        last_update_sample = n;
      end
      if (value != 0 && gap != 0 && n >= gap_start) begin
        gsx = gx >>> 16;
        gsy = gy >>> 16;
        if (gsx >= 0 && gsx <= 511 && gsy >= 0 && gsy <= 511 && !(in_window && gsx == sx && gsy == sy))
        begin
          update_pixel(gsx, gsy, value);
          last_update_sample = n;
        end
      end
      x = wrap_signed(x + dx, ACC_BITS);
      y = wrap_signed(y + dy, ACC_BITS);
      gx = wrap_signed(gx + gdx, ACC_BITS);
      gy = wrap_signed(gy + gdy, ACC_BITS);
    end

    last_delta = delta;
    last_seed = seed;
    last_gap_enable = gap != 0;
  endfunction

  // saved state, to predict either outcome of a race
  logic [3:0] saved_image [0:511][0:511];
  logic [31:0] saved_committed [0:15];
  logic [31:0] saved_held [0:15];
  bit saved_seeded_before;
  int saved_previous_bearing;
  longint saved_cos_value;
  longint saved_sin_value;
  int saved_spoke_index;
  int saved_previous_step;
  int saved_previous_north_up;

  function automatic void save();
    saved_image = image;
    saved_committed = committed;
    saved_held = held;
    saved_seeded_before = seeded_before;
    saved_previous_bearing = previous_bearing;
    saved_cos_value = cos_value;
    saved_sin_value = sin_value;
    saved_spoke_index = spoke_index;
    saved_previous_step = previous_step;
    saved_previous_north_up = previous_north_up;
  endfunction

  function automatic void restore();
    image = saved_image;
    committed = saved_committed;
    held = saved_held;
    seeded_before = saved_seeded_before;
    previous_bearing = saved_previous_bearing;
    cos_value = saved_cos_value;
    sin_value = saved_sin_value;
    spoke_index = saved_spoke_index;
    previous_step = saved_previous_step;
    previous_north_up = saved_previous_north_up;
  endfunction

  // Screen pixel of a frame that took the applied origin
  function automatic logic [3:0] screen_pixel(int row, int column);
    return image[(origin_y + row) & 511][(origin_x + column) & 511];
  endfunction

  // Saved screen pixel, the lower bound where a dropped walk may have left part of its updates
  function automatic logic [3:0] saved_screen_pixel(int row, int column);
    return saved_image[(origin_y + row) & 511][(origin_x + column) & 511];
  endfunction

  // Take a captured screen image as the memory image
  function automatic void set_screen_pixel(int row, int column, logic [3:0] value);
    image[(origin_y + row) & 511][(origin_x + column) & 511] = value;
  endfunction

endmodule
