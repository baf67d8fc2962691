package ecc_model_pkg;

  typedef bit [8:0] field_t;
  typedef bit [27:0] syndrome_t;
  typedef bit [255:0] word_t;
  typedef bit [127:0] beat_t;

  localparam int SIZE = 256;
  localparam int PARITY_BITS = 28;
  localparam int FIELD_ORDER = 511;

  // GF(2^9) with x^9 + x^4 + 1, alpha = x
  field_t antilog [2 * FIELD_ORDER];
  int field_log [512];
  syndrome_t contribution [SIZE];
  bit [PARITY_BITS:0] generator;

  function automatic field_t step_alpha(field_t value);
    bit [9:0] wide;
    wide = {value, 1'b0};
    if (wide[9]) begin
      wide = wide ^ 10'h211;
    end
    return wide[8:0];
  endfunction

  function automatic field_t multiply(field_t a, field_t b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return antilog[field_log[a] + field_log[b]];
  endfunction

  function automatic field_t divide(field_t a, field_t b);
    if (a == 0) begin
      return 0;
    end
    return antilog[field_log[a] + FIELD_ORDER - field_log[b]];
  endfunction

  function automatic field_t power(int exponent);
    return antilog[exponent % FIELD_ORDER];
  endfunction

  // (x + 1) times the minimal polynomials of alpha, alpha^3 and alpha^5
  function automatic void build_generator();
    field_t product [PARITY_BITS + 1];
    int degree;
    int exponents [3];
    exponents = '{1, 3, 5};
    foreach (product[i]) begin
      product[i] = 0;
    end
    product[0] = 1;
    product[1] = 1;
    degree = 1;
    foreach (exponents[j]) begin
      int conjugate;
      conjugate = exponents[j];
      for (int m = 0; m < 9; m++) begin
        field_t root;
        root = power(conjugate);
        degree++;
        for (int i = degree; i >= 0; i--) begin
          field_t lower;
          lower = (i > 0) ? product[i - 1] : 9'd0;
          product[i] = lower ^ multiply(root, product[i]);
        end
        conjugate = (conjugate * 2) % FIELD_ORDER;
      end
    end
    generator = '0;
    for (int i = 0; i <= PARITY_BITS; i++) begin
      if (product[i] > 1) begin
        $error("ecc_model_pkg: generator coefficient %0d is not binary", i);
      end
      generator[i] = product[i][0];
    end
  endfunction

  function automatic void init();
    field_t value;
    value = 1;
    for (int k = 0; k < FIELD_ORDER; k++) begin
      antilog[k] = value;
      antilog[k + FIELD_ORDER] = value;
      field_log[value] = k;
      value = step_alpha(value);
    end
    field_log[0] = 0;
    for (int p = 0; p < SIZE; p++) begin
      contribution[p] = {1'b1, power(5 * p), power(3 * p), power(p)};
    end
    build_generator();
  endfunction

  function automatic syndrome_t syndrome(word_t word);
    syndrome_t sum;
    sum = 0;
    for (int p = 0; p < SIZE; p++) begin
      if (word[p]) begin
        sum = sum ^ contribution[p];
      end
    end
    return sum;
  endfunction

  // parity bits 27:0 from the information bits 255:28
  function automatic word_t encode(word_t word);
    bit [PARITY_BITS:0] remainder;
    remainder = 0;
    for (int i = SIZE - 1; i >= 0; i--) begin
      remainder = {remainder[PARITY_BITS-1:0], (i >= PARITY_BITS) ? word[i] : 1'b0};
      if (remainder[PARITY_BITS]) begin
        remainder = remainder ^ generator;
      end
    end
    word[PARITY_BITS-1:0] = remainder[PARITY_BITS-1:0];
    return word;
  endfunction

  // locator, Chien search and verifier of one nonzero word
  function automatic bit decode_word(syndrome_t value, output word_t found);
    field_t s1;
    field_t s3;
    field_t s5;
    field_t sigma2;
    field_t sigma3;
    field_t difference;
    syndrome_t sum;
    s1 = value[8:0];
    s3 = value[17:9];
    s5 = value[26:18];
    difference = multiply(multiply(s1, s1), s1) ^ s3;
    if (difference != 0) begin
      sigma2 = divide(multiply(multiply(s1, s1), s3) ^ s5, difference);
      sigma3 = difference ^ multiply(s1, sigma2);
    end else begin
      sigma2 = 0;
      sigma3 = 0;
    end
    found = 0;
    sum = 0;
    for (int i = 0; i < SIZE; i++) begin
      field_t z;
      z = antilog[i];
      if ((antilog[3 * i] ^ multiply(s1, antilog[2 * i]) ^ multiply(sigma2, z) ^ sigma3) == 0) begin
        found[i] = 1'b1;
        sum = sum ^ contribution[i];
      end
    end
    return sum == value;
  endfunction

  // xorshift64, identical in every simulator
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 1;
      end
      repeat (8) begin
        void'(next());
      end
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function word_t word();
      word_t value;
      for (int k = 0; k < SIZE / 32; k++) begin
        value[32 * k +: 32] = next();
      end
      return value;
    endfunction
  endclass

  class frame_model;
    word_t data [SIZE];
    word_t flags [SIZE];
    word_t errors [SIZE];
    syndrome_t row_syndrome [SIZE];
    syndrome_t column_syndrome [SIZE];
    bit framing_error;
    bit uncorrectable;
    int limit;
    int passes;
    int corrections;
    int pass_corrections [$];
    bit pass_nonzero [$];
    bit pass_failed [$];
    int pass_words [$];
    int number;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (data[r]) begin
        data[r] = 0;
        flags[r] = 0;
        errors[r] = 0;
      end
      framing_error = 0;
      uncorrectable = 0;
      limit = 0;
      passes = 0;
      corrections = 0;
      pass_corrections.delete();
      pass_nonzero.delete();
      pass_failed.delete();
      pass_words.delete();
      number = 0;
    endfunction

    function word_t column(int c);
      word_t value;
      for (int r = 0; r < SIZE; r++) begin
        value[r] = data[r][c];
      end
      return value;
    endfunction

    // product code: rows first, then every column
    function void encode_random(random_source source);
      for (int r = 0; r < PARITY_BITS; r++) begin
        data[r] = 0;
      end
      for (int r = PARITY_BITS; r < SIZE; r++) begin
        data[r] = encode(source.word());
      end
      for (int c = 0; c < SIZE; c++) begin
        word_t value;
        value = encode(column(c));
        for (int r = 0; r < PARITY_BITS; r++) begin
          data[r][c] = value[r];
        end
      end
    endfunction

    function void flip(int r, int c);
      if (r < 0 || r >= SIZE || c < 0 || c >= SIZE) begin
        $error("ecc_model_pkg: no position (%0d, %0d) in a frame", r, c);
        return;
      end
      data[r][c] = !data[r][c];
      errors[r][c] = !errors[r][c];
    endfunction

    // count distinct errors inside rows first_row..last_row and columns first_column..last_column
    function void inject(random_source source, int count, int first_row = 0, int last_row = SIZE - 1,
                         int first_column = 0, int last_column = SIZE - 1);
      int placed;
      placed = 0;
      while (placed < count) begin
        int r;
        int c;
        r = first_row + source.below(last_row - first_row + 1);
        c = first_column + source.below(last_column - first_column + 1);
        if (!errors[r][c]) begin
          flip(r, c);
          placed++;
        end
      end
    endfunction

    function void set_beat(int index, beat_t value);
      data[index / 2][128 * (index % 2) +: 128] = value;
    endfunction

    function beat_t input_beat(int index);
      return data[index / 2][128 * (index % 2) +: 128];
    endfunction

    function beat_t output_beat(int index);
      word_t value;
      value = data[index / 2] ^ flags[index / 2];
      return value[128 * (index % 2) +: 128];
    endfunction

    function bit output_error();
      return uncorrectable || framing_error;
    endfunction

    function void copy_from(frame_model other);
      data = other.data;
      errors = other.errors;
      framing_error = other.framing_error;
      number = other.number;
    endfunction

    // the specification's passes and stop rules
    function void decode(int pass_limit);
      bit failed_before;
      limit = (pass_limit < 2) ? 2 : pass_limit;
      foreach (data[r]) begin
        flags[r] = 0;
        row_syndrome[r] = 0;
        column_syndrome[r] = 0;
      end
      for (int r = 0; r < SIZE; r++) begin
        for (int c = 0; c < SIZE; c++) begin
          if (data[r][c]) begin
            row_syndrome[r] = row_syndrome[r] ^ contribution[c];
            column_syndrome[c] = column_syndrome[c] ^ contribution[r];
          end
        end
      end
      passes = 0;
      corrections = 0;
      pass_corrections.delete();
      pass_nonzero.delete();
      pass_failed.delete();
      pass_words.delete();
      failed_before = 0;
      forever begin
        bit by_column;
        bit nonzero;
        bit failed;
        int committed;
        int lane_words [4];
        passes++;
        lane_words = '{0, 0, 0, 0};
        by_column = (passes % 2) == 0;
        nonzero = 0;
        failed = 0;
        committed = 0;
        for (int w = 0; w < SIZE; w++) begin
          syndrome_t value;
          word_t found;
          value = by_column ? column_syndrome[w] : row_syndrome[w];
          if (value != 0) begin
            nonzero = 1;
            lane_words[w / 64]++;
            if (decode_word(value, found)) begin
              for (int p = 0; p < SIZE; p++) begin
                if (found[p]) begin
                  if (by_column) begin
                    flags[p][w] = !flags[p][w];
                    row_syndrome[p] = row_syndrome[p] ^ contribution[w];
                  end else begin
                    flags[w][p] = !flags[w][p];
                    column_syndrome[p] = column_syndrome[p] ^ contribution[w];
                  end
                  committed++;
                end
              end
              if (by_column) begin
                column_syndrome[w] = 0;
              end else begin
                row_syndrome[w] = 0;
              end
            end else begin
              failed = 1;
            end
          end
        end
        pass_corrections.push_back(committed);
        pass_nonzero.push_back(nonzero);
        pass_failed.push_back(failed);
        pass_words.push_back(lane_words.max()[0]);
        corrections += committed;
        if (!nonzero && passes >= 2 && !failed_before) begin
          uncorrectable = 0;
          break;
        end
        if (passes >= 2 && nonzero && committed == 0) begin
          uncorrectable = 1;
          break;
        end
        if (passes >= limit) begin
          uncorrectable = 1;
          break;
        end
        failed_before = failed;
      end
    endfunction

    // whether data XOR flags equals the data before injection
    function bit restored();
      foreach (data[r]) begin
        if (flags[r] != errors[r]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit same_result(frame_model other);
      if (uncorrectable != other.uncorrectable || corrections != other.corrections) begin
        return 0;
      end
      foreach (flags[r]) begin
        if (flags[r] != other.flags[r]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // corrections of each pass, z for a pass that read every word as zero, f for one with a failed word
    function string summary();
      string text;
      text = $sformatf("passes %0d corrections %0d uncorrectable %0d framing %0d, per pass", passes, corrections,
                       uncorrectable, framing_error);
      foreach (pass_corrections[n]) begin
        string marks;
        marks = "";
        if (!pass_nonzero[n]) begin
          marks = {marks, "z"};
        end
        if (pass_failed[n]) begin
          marks = {marks, "f"};
        end
        text = {text, $sformatf(" %0d%s", pass_corrections[n], marks)};
      end
      return text;
    endfunction
  endclass

endpackage
