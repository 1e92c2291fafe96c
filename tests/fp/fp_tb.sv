// FMA and DOT2 unit testbench
module fp_tb;

  localparam int FMA_LATENCY = 4;
  localparam int DOT2_LATENCY = 5;
  localparam int PROGRESS_INTERVAL = 5000;
  localparam int REPORT_LIMIT = 20;

  // Run the clock until the last result is checked, so the simulation
  // ends without a $finish message after the summary
  logic clk = 1'b0;
  logic running = 1'b1;

  initial begin
    while (running) begin
      #5 clk = ~clk;
    end
  end

  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;
  logic [31:0] fma_y;
  logic [31:0] dot2_a;
  logic [31:0] dot2_b;
  logic [31:0] dot2_c;
  logic [31:0] dot2_d;
  logic [31:0] dot2_y;

  mti_fma_unit u_fma (
    .clk(clk),
    .a  (fma_a),
    .b  (fma_b),
    .c  (fma_c),
    .y  (fma_y)
  );

  mti_dot_unit u_dot (
    .clk(clk),
    .a  (dot2_a),
    .b  (dot2_b),
    .c  (dot2_c),
    .d  (dot2_d),
    .y  (dot2_y)
  );

  logic [127:0] fma_vectors [$];
  logic [159:0] dot2_vectors [$];
  int fma_passed = 0;
  int fma_failed = 0;
  int dot2_passed = 0;
  int dot2_failed = 0;

  // Read one vector per line, skipping blank lines and // comments
  task automatic read_vectors(input string path, input int digits, ref logic [159:0] vectors [$]);
    int handle;
    int line_number;
    string line;
    logic [159:0] value;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    line_number = 0;
    while ($fgets(line, handle) != 0) begin
      line_number++;
      while (line.len() > 0 && (line[line.len()-1] == "\n" || line[line.len()-1] == "\r" || line[line.len()-1] == " ")) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || line.substr(0, 1) == "//") begin
        continue;
      end
      if (line.len() != digits || $sscanf(line, "%h", value) != 1) begin
        $fatal(1, "%s:%0d: expected %0d hex digits, got '%s'", path, line_number, digits, line);
      end
      vectors.push_back(value);
    end
    $fclose(handle);
    if (vectors.size() == 0) begin
      $fatal(1, "%s holds no vectors", path);
    end
    $display("read %0d vectors from %s", vectors.size(), path);
  endtask

  initial begin
    string fma_path;
    string dot2_path;
    logic [159:0] lines [$];
    int cycles;
    int index;
    logic [31:0] expected;

    if (!$value$plusargs("fma=%s", fma_path)) begin
      $fatal(1, "missing +fma=PATH");
    end
    if (!$value$plusargs("dot2=%s", dot2_path)) begin
      $fatal(1, "missing +dot2=PATH");
    end

    read_vectors(fma_path, 32, lines);
    foreach (lines[i]) begin
      fma_vectors.push_back(lines[i][127:0]);
    end
    lines.delete();
    read_vectors(dot2_path, 40, lines);
    foreach (lines[i]) begin
      dot2_vectors.push_back(lines[i]);
    end

    // Operation i is driven at negedge i and sampled at the next posedge,
    // so its result is on y at negedge i + latency + 1
    cycles = fma_vectors.size() + FMA_LATENCY + 1;
    if (dot2_vectors.size() + DOT2_LATENCY + 1 > cycles) begin
      cycles = dot2_vectors.size() + DOT2_LATENCY + 1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Check the FMA result
      index = cycle - FMA_LATENCY - 1;
      if (index >= 0 && index < fma_vectors.size()) begin
        expected = fma_vectors[index][31:0];
        if (fma_y === expected) begin
          fma_passed++;
        end else begin
          fma_failed++;
          if (fma_failed <= REPORT_LIMIT) begin
            $display("FAIL fma %0d: a=%h b=%h c=%h expected %h got %h", index,
                     fma_vectors[index][127:96], fma_vectors[index][95:64], fma_vectors[index][63:32],
                     expected, fma_y);
          end
        end
        if ((index + 1) % PROGRESS_INTERVAL == 0) begin
          $display("fma: %0d of %0d checked, %0d failed", index + 1, fma_vectors.size(), fma_failed);
        end
      end

      // Check the DOT2 result
      index = cycle - DOT2_LATENCY - 1;
      if (index >= 0 && index < dot2_vectors.size()) begin
        expected = dot2_vectors[index][31:0];
        if (dot2_y === expected) begin
          dot2_passed++;
        end else begin
          dot2_failed++;
          if (dot2_failed <= REPORT_LIMIT) begin
            $display("FAIL dot2 %0d: a=%h b=%h c=%h d=%h expected %h got %h", index,
                     dot2_vectors[index][159:128], dot2_vectors[index][127:96], dot2_vectors[index][95:64],
                     dot2_vectors[index][63:32], expected, dot2_y);
          end
        end
        if ((index + 1) % PROGRESS_INTERVAL == 0) begin
          $display("dot2: %0d of %0d checked, %0d failed", index + 1, dot2_vectors.size(), dot2_failed);
        end
      end

      // Drive the next operation of each unit
      if (cycle < fma_vectors.size()) begin
        fma_a = fma_vectors[cycle][127:96];
        fma_b = fma_vectors[cycle][95:64];
        fma_c = fma_vectors[cycle][63:32];
      end else begin
        fma_a = 32'd0;
        fma_b = 32'd0;
        fma_c = 32'd0;
      end
      if (cycle < dot2_vectors.size()) begin
        dot2_a = dot2_vectors[cycle][159:128];
        dot2_b = dot2_vectors[cycle][127:96];
        dot2_c = dot2_vectors[cycle][95:64];
        dot2_d = dot2_vectors[cycle][63:32];
      end else begin
        dot2_a = 32'd0;
        dot2_b = 32'd0;
        dot2_c = 32'd0;
        dot2_d = 32'd0;
      end
    end

    $display("fma: %0d passed, %0d failed", fma_passed, fma_failed);
    $display("dot2: %0d passed, %0d failed", dot2_passed, dot2_failed);
    $display("%0d passed, %0d failed", fma_passed + dot2_passed, fma_failed + dot2_failed);
    if (fma_failed + dot2_failed > 0) begin
      $fatal(1, "result mismatches");
    end
    running = 1'b0;
  end

endmodule
