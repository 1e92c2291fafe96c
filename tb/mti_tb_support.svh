// Random numbers, failures and vectors

  // Slot content labels
  localparam int LABEL_NONE = 0;
  localparam int LABEL_RANDOM = 1;
  localparam int LABEL_ALT = 2;
  localparam int LABEL_CORNER = 3;
  localparam int LABEL_GARBAGE = 4;
  localparam int LABEL_UNKNOWN = 5;

  // Random numbers
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void random_seed(input int seed);
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == '0) random_state = 64'd1;
  endfunction

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit random_chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random_wide();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Failures
  int error_count = 0;
  int edge_now = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 20) $display("ERROR clk edge %0d (%.3f ns): %s", edge_now, $realtime, message);
  endfunction

  function automatic void bench_error(input string message);
    fail({"bench fault: ", message});
  endfunction

  function automatic void progress(input string message);
    $display("mti_tb: [clk %0d] %s", edge_now, message);
  endfunction

  // Vectors of the reference model, indexed by label
  logic [575:0] triangle_vectors [4][TRI_SLOTS];
  logic [255:0] ray_vectors [4][RAY_SLOTS];
  logic [255:0] test_vectors [4][MAX_TESTS];
  int test_count [4];

  function automatic string label_name(input int label);
    case (label)
      LABEL_NONE: return "none";
      LABEL_RANDOM: return "random";
      LABEL_ALT: return "alt";
      LABEL_CORNER: return "corner";
      LABEL_GARBAGE: return "garbage";
      default: return "unknown";
    endcase
  endfunction

  // Request fields
  function automatic int request_tri_slot(input logic [63:0] request);
    return int'(request[45:38]);
  endfunction

  function automatic int request_ray_slot(input logic [63:0] request);
    return int'(request[37:32]);
  endfunction

  // Half of the slot table that a test uses (0 lower, 1 upper, -1 both)
  function automatic int test_half(input int label, input int index);
    logic [255:0] line = test_vectors[label][index];
    int tri_slot = request_tri_slot(line[63:0]);
    int ray_slot = request_ray_slot(line[63:0]);
    if (tri_slot < 128 && ray_slot < 32) return 0;
    if (tri_slot >= 128 && ray_slot >= 32) return 1;
    return -1;
  endfunction

  // Read one set and check that it holds what a test needs
  task automatic load_set(input int label);
    logic [575:0] triangles [TRI_SLOTS];
    logic [255:0] rays [RAY_SLOTS];
    logic [255:0] tests [MAX_TESTS];
    string name = label_name(label);
    logic [255:0] line;
    foreach (triangles[slot]) triangles[slot] = '0;
    foreach (rays[slot]) rays[slot] = '0;
    foreach (tests[index]) tests[index] = '0;
    $readmemh({"tests/cases/", name, "_tri.hex"}, triangles);
    $readmemh({"tests/cases/", name, "_ray.hex"}, rays);
    $readmemh({"tests/cases/", name, "_test.hex"}, tests);
    foreach (triangles[slot]) triangle_vectors[label][slot] = triangles[slot];
    foreach (rays[slot]) ray_vectors[label][slot] = rays[slot];
    foreach (tests[index]) test_vectors[label][index] = tests[index];

    test_count[label] = 0;
    while (test_count[label] < MAX_TESTS && tests[test_count[label]] [255] === 1'b1) test_count[label]++;
    if (test_count[label] == 0) fail($sformatf("no valid test in tests/cases/%s_test.hex", name));
    if (test_count[label] == MAX_TESTS) fail($sformatf("%s_test.hex holds more than %0d tests", name, MAX_TESTS));
    foreach (rays[slot]) begin
      if (rays[slot] [235:230] != 6'(slot)) fail($sformatf("%s_ray.hex line %0d names slot %0d", name, slot, rays[slot] [235:230]));
    end
    for (int index = 0; index < test_count[label]; index++) begin
      line = tests[index];
      if (line[61:46] != '0 || line[63:62] != '0 || line[254:193] != '0)
        fail($sformatf("%s_test.hex line %0d has a tag or reserved bits set", name, index));
    end
  endtask

  task automatic load_vectors();
    foreach (test_count[label]) test_count[label] = 0;
    load_set(LABEL_RANDOM);
    load_set(LABEL_ALT);
    load_set(LABEL_CORNER);
    progress($sformatf("vectors read: %0d random, %0d alt and %0d corner tests",
                       test_count[LABEL_RANDOM], test_count[LABEL_ALT], test_count[LABEL_CORNER]));
  endtask
