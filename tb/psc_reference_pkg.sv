// Reference arithmetic of the correlation function, shared by the benches.
package psc_reference_pkg;

  import psc_pkg::*;

  localparam int CLASS_CORRELATED = 0;
  localparam int CLASS_MIN_RANGE = 1;
  localparam int CLASS_MISS = 2;

  // WIDTH HELPERS
  function automatic int wrap(input int value, input int width);
    return (value <<< (32 - width)) >>> (32 - width);
  endfunction

  function automatic int atan_entry(input int index);
    return int'(ATAN[index]);
  endfunction

  function automatic int ones(input int value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      count += (value >> bit_index) & 1;
    return count;
  endfunction

  // ROW DESCRIPTOR
  function automatic void descriptor(input int a, tx, ty, h,
                                     output int cos_v, sin_v, tx_s, ty_s, c_row);
    int quadrant;
    int x;
    int y;
    int z;
    int x_next;
    int c;
    int s;

    quadrant = (a >> 9) & 3;
    z = (a & 511) * 1024;
    x = GAIN_ROTATION;
    y = 0;
    for (int i = 0; i < 16; i++) begin
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - atan_entry(i);
      end else begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + atan_entry(i);
      end
      x = x_next;
    end
    c = (x + 8) >>> 4;
    s = (y + 8) >>> 4;

    case (quadrant)
      0: begin cos_v = c;  sin_v = s;  end
      1: begin cos_v = -s; sin_v = c;  end
      2: begin cos_v = -c; sin_v = -s; end
      default: begin cos_v = s; sin_v = -c; end
    endcase

    tx_s = (wrap(tx, 16) * GAIN_TRANSLATION + 2048) >>> 12;
    ty_s = (wrap(ty, 16) * GAIN_TRANSLATION + 2048) >>> 12;
    c_row = (a + ((wrap(h, 16) + 128) >>> 8)) & (ROWS - 1);
  endfunction

  // CELL MAPPING AND WINDOW TEST
  function automatic void map_cell(input int p, k, cos_v, sin_v, tx_s, ty_s, h, c_row, min_range,
                                   output int rho, m, cls);
    int r;
    int x;
    int y;
    int z;
    int x_next;
    int d;
    int low;
    int high;
    bit inside_window;

    r = SEGMENT_RANGES * (p & 3) + (k & 255);
    x = wrap(r * wrap(cos_v, TRIG_WIDTH) + wrap(tx_s, TRANSLATION_WIDTH), XY_WIDTH);
    y = wrap(r * wrap(sin_v, TRIG_WIDTH) + wrap(ty_s, TRANSLATION_WIDTH), XY_WIDTH);
    z = wrap(wrap(h, 16) * 4, ANGLE_WIDTH);

    if (x < 0) begin
      x = wrap(-x, XY_WIDTH);
      y = wrap(-y, XY_WIDTH);
      z = wrap(z + (1 << 20), ANGLE_WIDTH);
    end

    for (int i = 0; i < CORDIC_ITERATIONS; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + atan_entry(i);
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - atan_entry(i);
      end
      x = wrap(x_next, XY_WIDTH);
      y = wrap(y, XY_WIDTH);
      z = wrap(z, ANGLE_WIDTH);
    end

    rho = (x + 2048) >>> 12;
    m = ((z + 512) >>> 10) & (ROWS - 1);

    d = wrap(m - (c_row & (ROWS - 1)), 11);
    low = SEGMENT_RANGES * (p & 3) - GUARD_RANGES;
    high = SEGMENT_RANGES * (p & 3) + SEGMENT_RANGES - 1 + GUARD_RANGES;
    inside_window = rho <= RANGES - 1 && d >= -(WINDOW_HALF - 1) && d <= WINDOW_HALF - 1
                    && rho >= low && rho <= high;

    if (r < (min_range & 1023))
      cls = CLASS_MIN_RANGE;
    else if (!inside_window)
      cls = CLASS_MISS;
    else
      cls = CLASS_CORRELATED;
  endfunction

  // STATE UPDATE
  // M and N are clamped as the DETECTION register reads them back, because the partition only
  // ever sees register values.
  function automatic void update_cell(input int amplitude, threshold, m_param, n_param,
                                      s_minus, s_centre, s_plus,
                                      output int new_state, detect);
    int states [3];
    int history [3];
    int average [3];
    int count [3];
    int order [3];
    int m_value;
    int n_value;
    int hit;
    int best;
    int average_prior;
    int new_history;
    int new_average;

    m_value = m_param > 8 ? 8 : m_param;
    n_value = n_param < 1 ? 1 : (n_param > 8 ? 8 : n_param);
    hit = int'((amplitude & 255) >= (threshold & 255));

    states = '{s_minus, s_centre, s_plus};
    for (int e = 0; e < 3; e++) begin
      history[e] = (states[e] >> 8) & 255;
      average[e] = states[e] & 255;
      count[e] = ones(history[e] & ((1 << (n_value - 1)) - 1));
    end

    // centre first, then minus, then plus
    order = '{1, 0, 2};
    best = order[0];
    for (int j = 1; j < 3; j++)
      if (count[order[j]] > count[best])
        best = order[j];

    average_prior = average[0];
    if (average[1] > average_prior)
      average_prior = average[1];
    if (average[2] > average_prior)
      average_prior = average[2];

    new_history = ((history[best] << 1) | hit) & 255;
    new_average = (3 * average_prior + (amplitude & 255) + 2) >> 2;
    new_state = (new_history << 8) | new_average;
    detect = int'(ones(new_history & ((1 << n_value) - 1)) >= m_value);
  endfunction

  function automatic void passthrough(input int amplitude, threshold, output int new_state, detect);
    int hit;
    hit = int'((amplitude & 255) >= (threshold & 255));
    new_state = (hit << 8) | (amplitude & 255);
    detect = hit;
  endfunction

  // GOLDEN VECTORS
  function automatic int open_cases(input string name, output int handle);
    handle = $fopen({"tests/cases/", name}, "r");
    if (handle == 0) begin
      $display("CASES %s: cannot open tests/cases/%s", name, name);
      return 1;
    end
    return 0;
  endfunction

  function automatic bit skip_line(input string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#")
        return 1;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
        return 0;
    end
    return 1;
  endfunction

  function automatic int check_descriptors();
    int handle;
    int errors;
    int cases;
    int line_number;
    string line;
    int fields;
    int a, tx, ty, h, cos_e, sin_e, tx_s_e, ty_s_e, c_row_e;
    int cos_v, sin_v, tx_s, ty_s, c_row;

    errors = open_cases("descriptor.txt", handle);
    if (errors != 0)
      return errors;
    cases = 0;
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (skip_line(line))
        continue;
      fields = $sscanf(line, "%d %d %d %d %d %d %d %d %d",
                       a, tx, ty, h, cos_e, sin_e, tx_s_e, ty_s_e, c_row_e);
      if (fields != 9) begin
        $display("CASES descriptor.txt line %0d: %0d fields, expected 9", line_number, fields);
        errors++;
        continue;
      end
      cases++;
      descriptor(a, tx, ty, h, cos_v, sin_v, tx_s, ty_s, c_row);
      if (cos_v != cos_e || sin_v != sin_e || tx_s != tx_s_e || ty_s != ty_s_e || c_row != c_row_e) begin
        $display("CASES descriptor.txt line %0d: a %0d tx %0d ty %0d h %0d expected %0d %0d %0d %0d %0d got %0d %0d %0d %0d %0d",
                 line_number, a, tx, ty, h, cos_e, sin_e, tx_s_e, ty_s_e, c_row_e,
                 cos_v, sin_v, tx_s, ty_s, c_row);
        errors++;
      end
    end
    $fclose(handle);
    if (cases == 0) begin
      $display("CASES descriptor.txt: no cases");
      errors++;
    end
    return errors;
  endfunction

  function automatic int check_mappings();
    int handle;
    int errors;
    int cases;
    int line_number;
    string line;
    int fields;
    int p, k, cos_v, sin_v, tx_s, ty_s, h, c_row, min_range, rho_e, m_e, cls_e;
    int rho, m, cls;

    errors = open_cases("mapping.txt", handle);
    if (errors != 0)
      return errors;
    cases = 0;
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (skip_line(line))
        continue;
      fields = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %d",
                       p, k, cos_v, sin_v, tx_s, ty_s, h, c_row, min_range, rho_e, m_e, cls_e);
      if (fields != 12) begin
        $display("CASES mapping.txt line %0d: %0d fields, expected 12", line_number, fields);
        errors++;
        continue;
      end
      cases++;
      map_cell(p, k, cos_v, sin_v, tx_s, ty_s, h, c_row, min_range, rho, m, cls);
      if (rho != rho_e || m != m_e || cls != cls_e) begin
        $display("CASES mapping.txt line %0d: p %0d k %0d expected rho %0d m %0d class %0d got %0d %0d %0d",
                 line_number, p, k, rho_e, m_e, cls_e, rho, m, cls);
        errors++;
      end
    end
    $fclose(handle);
    if (cases == 0) begin
      $display("CASES mapping.txt: no cases");
      errors++;
    end
    return errors;
  endfunction

  function automatic int check_updates();
    int handle;
    int errors;
    int cases;
    int line_number;
    string line;
    int fields;
    int amplitude, threshold, m_param, n_param, s_minus, s_centre, s_plus, state_e, detect_e;
    int new_state, detect;

    errors = open_cases("update.txt", handle);
    if (errors != 0)
      return errors;
    cases = 0;
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (skip_line(line))
        continue;
      fields = $sscanf(line, "%d %d %d %d %d %d %d %d %d",
                       amplitude, threshold, m_param, n_param, s_minus, s_centre, s_plus, state_e, detect_e);
      if (fields != 9) begin
        $display("CASES update.txt line %0d: %0d fields, expected 9", line_number, fields);
        errors++;
        continue;
      end
      cases++;
      update_cell(amplitude, threshold, m_param, n_param, s_minus, s_centre, s_plus, new_state, detect);
      if (new_state != state_e || detect != detect_e) begin
        $display("CASES update.txt line %0d: expected state %0d detect %0d got %0d %0d",
                 line_number, state_e, detect_e, new_state, detect);
        errors++;
      end
    end
    $fclose(handle);
    if (cases == 0) begin
      $display("CASES update.txt: no cases");
      errors++;
    end
    return errors;
  endfunction

  function automatic int check_passthroughs();
    int handle;
    int errors;
    int cases;
    int line_number;
    string line;
    int fields;
    int amplitude, threshold, state_e, detect_e;
    int new_state, detect;

    errors = open_cases("passthrough.txt", handle);
    if (errors != 0)
      return errors;
    cases = 0;
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (skip_line(line))
        continue;
      fields = $sscanf(line, "%d %d %d %d", amplitude, threshold, state_e, detect_e);
      if (fields != 4) begin
        $display("CASES passthrough.txt line %0d: %0d fields, expected 4", line_number, fields);
        errors++;
        continue;
      end
      cases++;
      passthrough(amplitude, threshold, new_state, detect);
      if (new_state != state_e || detect != detect_e) begin
        $display("CASES passthrough.txt line %0d: expected state %0d detect %0d got %0d %0d",
                 line_number, state_e, detect_e, new_state, detect);
        errors++;
      end
    end
    $fclose(handle);
    if (cases == 0) begin
      $display("CASES passthrough.txt: no cases");
      errors++;
    end
    return errors;
  endfunction

  function automatic int check_cases();
    int errors;
    errors = check_descriptors();
    errors += check_mappings();
    errors += check_updates();
    errors += check_passthroughs();
    return errors;
  endfunction

endpackage
