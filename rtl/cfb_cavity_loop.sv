// Cavity loop: decoupling matrix and PI regulators

module cfb_cavity_loop #(
  parameter int MULTIPLIERS = 40
) (
  input  logic         scan_en,   // test enable of the clock gates
  input  logic         clk,
  input  logic         rst_n,
  output logic         sample_ready,
  input  logic         sample_valid,
  input  logic [55:0]  sample_i,
  input  logic [55:0]  sample_q,
  input  logic [55:0]  setpoint_i,
  input  logic [55:0]  setpoint_q,
  input  logic [255:0] matrix_re,
  input  logic [255:0] matrix_im,
  input  logic [63:0]  kp_gains,
  input  logic [63:0]  ki_gains,
  input  logic         apply_req,
  input  logic         apply_cancel,
  output logic         switched_matrix,
  output logic         switched_pi,
  output logic         drive_valid,
  output logic [55:0]  drive_i,
  output logic [55:0]  drive_q,
  output logic [7:0]   cycles_per_sample
);

  // Array split and schedule
  localparam int PI_MULTIPLIERS = (MULTIPLIERS + 4) / 5;
  localparam int MATRIX_MULTIPLIERS = MULTIPLIERS - PI_MULTIPLIERS;
  localparam int UNITS = PI_MULTIPLIERS / 2;
  localparam int GROUPS = (MATRIX_MULTIPLIERS >= 16) ? 4 : (MATRIX_MULTIPLIERS + 3) / 4;
  localparam int MATRIX_PASSES = (64 + MATRIX_MULTIPLIERS - 1) / MATRIX_MULTIPLIERS;
  localparam int PI_PASSES = (8 + UNITS - 1) / UNITS;
  localparam int CYCLES = (MATRIX_PASSES > PI_PASSES) ? MATRIX_PASSES : PI_PASSES;
  localparam int ERROR_STAGE = MATRIX_PASSES + 3;
  localparam int STEP_STAGE = ERROR_STAGE + 3;
  localparam int LATENCY = STEP_STAGE + PI_PASSES;

  // Matrix products are numbered so that each run of four belongs to one sum
  // (sum = 4 * component + cavity j). Products 0 to 31 take cavities k = 0, 1
  // and products 32 to 63 take k = 2, 3. Pass t of multiplier m computes
  // product t * MATRIX_MULTIPLIERS + m.
  function automatic int product_of(int pass, int lane);
    return pass * MATRIX_MULTIPLIERS + lane;
  endfunction

  function automatic int sum_of(int product);
    return (product / 4) % 8;
  endfunction

  function automatic int cavity_of(int product);
    return 2 * (product / 32) + (product % 4) / 2;
  endfunction

  function automatic int part_of(int product);
    return product % 2;
  endfunction

  function automatic int data_component_of(int product);
    return (sum_of(product) / 4) ^ part_of(product);
  endfunction

  function automatic int negated(int product);
    return (sum_of(product) < 4 && part_of(product) == 1) ? 1 : 0;
  endfunction

  // Passes in which a multiplier computes a product, as a bit mask
  function automatic int busy_passes(int lane);
    int mask;
    mask = 0;
    for (int pass = 0; pass < MATRIX_PASSES; pass++) begin
      if (product_of(pass, lane) < 64) begin
        mask = mask | (1 << pass);
      end
    end
    return mask;
  endfunction

  // Passes in which a multiplier serves a given sum
  function automatic int sum_passes(int sum, int lane);
    int mask;
    mask = 0;
    for (int pass = 0; pass < MATRIX_PASSES; pass++) begin
      if (product_of(pass, lane) < 64 && sum_of(product_of(pass, lane)) == sum) begin
        mask = mask | (1 << pass);
      end
    end
    return mask;
  endfunction

  function automatic int negated_passes(int lane);
    int mask;
    mask = 0;
    for (int pass = 0; pass < MATRIX_PASSES; pass++) begin
      if (product_of(pass, lane) < 64 && negated(product_of(pass, lane)) == 1) begin
        mask = mask | (1 << pass);
      end
    end
    return mask;
  endfunction

  function automatic int user_count(int sum);
    int count;
    count = 0;
    for (int lane = 0; lane < MATRIX_MULTIPLIERS; lane++) begin
      if (sum_passes(sum, lane) != 0) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic int user_lane(int sum, int user);
    int count;
    int found;
    count = 0;
    found = 0;
    for (int lane = 0; lane < MATRIX_MULTIPLIERS; lane++) begin
      if (sum_passes(sum, lane) != 0) begin
        if (count == user) begin
          found = lane;
        end
        count = count + 1;
      end
    end
    return found;
  endfunction

  // Cavity data read after the first pass, as a mask of {component, k}
  function automatic int held_data();
    int mask;
    mask = 0;
    for (int pass = 1; pass < MATRIX_PASSES; pass++) begin
      for (int lane = 0; lane < MATRIX_MULTIPLIERS; lane++) begin
        if (product_of(pass, lane) < 64) begin
          mask = mask | (1 << (4 * data_component_of(product_of(pass, lane)) + cavity_of(product_of(pass, lane))));
        end
      end
    end
    return mask;
  endfunction

  localparam int HELD = held_data();

  assign cycles_per_sample = 8'(CYCLES);

  // Sample position in the pipeline
  logic [LATENCY:1] valid_stage;
  logic [LATENCY:0] valid_at;

  assign valid_at = {valid_stage, sample_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= valid_at[LATENCY-1:0];
    end
  end

  assign drive_valid = valid_stage[LATENCY];

  // Accept a sample once the previous one has cleared its first stages
  assign sample_ready = ~|valid_at[CYCLES-2:0];

  // Apply request and marks. The mark of stage s is ERROR_STAGE - s cycles
  // from the PI switch. A CANCEL removes the marks that are more than five
  // cycles from it and keeps the others, so that a sample that has switched
  // the matrix at the planned array also switches the PI group. A kept mark
  // is not reported as switched, since its apply is no longer pending.
  localparam int KEPT_FROM = (ERROR_STAGE > 5) ? ERROR_STAGE - 5 : 0;

  function automatic logic [ERROR_STAGE-1:0] kept_stages();
    logic [ERROR_STAGE-1:0] mask;
    for (int stage = 0; stage < ERROR_STAGE; stage++) begin
      mask[stage] = (stage >= KEPT_FROM);
    end
    return mask;
  endfunction

  localparam logic [ERROR_STAGE-1:0] KEPT = kept_stages();

  logic                     pending;
  logic                     matrix_switch;
  logic [ERROR_STAGE-1:1]   mark_stage;
  logic [ERROR_STAGE-1:0]   mark_at;
  logic [ERROR_STAGE-1:0]   mark_next;
  logic [ERROR_STAGE-1:1]   cancelled_stage;
  logic [ERROR_STAGE-1:0]   cancelled_at;
  logic                     pi_switch;
  logic                     pi_cancelled;

  assign matrix_switch = sample_valid & pending;
  assign mark_at = {mark_stage, matrix_switch};
  assign mark_next = mark_at & ~({ERROR_STAGE{apply_cancel}} & ~KEPT);
  assign cancelled_at = {cancelled_stage, 1'b0} | {ERROR_STAGE{apply_cancel}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      mark_stage <= '0;
      cancelled_stage <= '0;
      pi_switch <= 1'b0;
      pi_cancelled <= 1'b0;
      switched_matrix <= 1'b0;
      switched_pi <= 1'b0;
    end else begin
      if (apply_cancel || matrix_switch) begin
        pending <= 1'b0;
      end else if (apply_req) begin
        pending <= 1'b1;
      end
      mark_stage <= mark_next[ERROR_STAGE-2:0];
      cancelled_stage <= mark_next[ERROR_STAGE-2:0] & cancelled_at[ERROR_STAGE-2:0];
      pi_switch <= mark_next[ERROR_STAGE-1];
      pi_cancelled <= mark_next[ERROR_STAGE-1] & cancelled_at[ERROR_STAGE-1];
      switched_matrix <= matrix_switch;
      switched_pi <= pi_switch & ~pi_cancelled;
    end
  end

  // A mark kept through a CANCEL switches the PI group with the gains taken
  // with its sample. A new mark reloads them, so none may start until the
  // kept one has switched; the command port's turnaround ensures it.
  logic [1:0] reset_held = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_held != 2'd2) reset_held <= reset_held + 2'd1;
  end

  // verilator lint_off SYNCASYNCNET
  property new_mark_after_kept;
    @(posedge clk) disable iff (!rst_n || reset_held != 2'd2)
      matrix_switch |-> !(|mark_stage);
  endproperty

  assert property (new_mark_after_kept);
  // verilator lint_on SYNCASYNCNET

  // Active coefficients
  logic [255:0] active_re;
  logic [255:0] active_im;
  logic [63:0]  active_kp;
  logic [63:0]  active_ki;
  logic         matrix_clk;
  logic         gains_clk;

  // Clock the active matrix on its switch
  cfb_clock_gate u_matrix_gate (.clk(clk), .enable(matrix_switch), .test_enable(scan_en), .gated_clk(matrix_clk));

  always_ff @(posedge matrix_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_re <= '0;
      active_im <= '0;
    end else begin
      active_re <= matrix_re;
      active_im <= matrix_im;
    end
  end

  // Take the shadow gains with the marked sample, so that its PI switch
  // loads them even when a WRITE after a CANCEL has changed the shadow
  logic [63:0] marked_kp;
  logic [63:0] marked_ki;
  logic        marked_clk;

  cfb_clock_gate u_marked_gate (.clk(clk), .enable(matrix_switch), .test_enable(scan_en), .gated_clk(marked_clk));

  always_ff @(posedge marked_clk or negedge rst_n) begin
    if (!rst_n) begin
      marked_kp <= '0;
      marked_ki <= '0;
    end else begin
      marked_kp <= kp_gains;
      marked_ki <= ki_gains;
    end
  end

  // Clock the active gains on their switch
  cfb_clock_gate u_gains_gate (.clk(clk), .enable(pi_switch), .test_enable(scan_en), .gated_clk(gains_clk));

  always_ff @(posedge gains_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_kp <= '0;
      active_ki <= '0;
    end else begin
      active_kp <= marked_kp;
      active_ki <= marked_ki;
    end
  end

  // Clock the held samples and setpoints on a taken sample
  logic sample_clk;

  cfb_clock_gate u_sample_gate (.clk(clk), .enable(sample_valid), .test_enable(scan_en), .gated_clk(sample_clk));

  // Hold the cavity data for the later passes
  for (genvar index = 0; index < 8; index++) begin : held
    if (HELD[index]) begin : kept
      logic [13:0] value;

      always_ff @(posedge sample_clk) begin
        value <= (index >= 4) ? sample_q[14*(index%4) +: 14] : sample_i[14*(index%4) +: 14];
      end
    end
  end

  // Take the negated setpoints with the sample
  logic [7:0][14:0] setpoint_negated;

  always_ff @(posedge sample_clk) begin
    for (int cavity = 0; cavity < 4; cavity++) begin
      setpoint_negated[cavity] <= -{setpoint_i[14*cavity+13], setpoint_i[14*cavity +: 14]};
      setpoint_negated[4+cavity] <= -{setpoint_q[14*cavity+13], setpoint_q[14*cavity +: 14]};
    end
  end

  // Operand selects, one copy for each group of multipliers. At full size a
  // group holds the eight multipliers of one cavity, which share operands. The
  // copies are kept so that no select net has to cross the array.
  for (genvar g = 0; g < GROUPS; g++) begin : matrix_group
    (* keep *) logic [MATRIX_PASSES-1:1] pass_select;
    (* keep *) logic                     shadow_select;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pass_select <= '0;
        shadow_select <= 1'b0;
      end else begin
        pass_select <= valid_at[MATRIX_PASSES-2:0];
        if (apply_cancel || matrix_switch) begin
          shadow_select <= 1'b0;
        end else if (apply_req) begin
          shadow_select <= 1'b1;
        end
      end
    end
  end

  // Matrix multipliers
  logic [MATRIX_MULTIPLIERS-1:0][33:0] matrix_sum;
  logic [MATRIX_MULTIPLIERS-1:0][33:0] matrix_carry;

  for (genvar m = 0; m < MATRIX_MULTIPLIERS; m++) begin : matrix_lane
    localparam int GROUP = (m / 4) % GROUPS;
    localparam int BUSY = busy_passes(m);
    localparam int NEGATED = negated_passes(m);

    logic [MATRIX_PASSES-1:0][13:0] data_choice;
    logic [MATRIX_PASSES-1:0][15:0] coefficient_choice;
    logic [15:0]                    shadow_choice;
    logic [13:0]                    data_next;
    logic [15:0]                    coefficient_next;
    logic [13:0]                    data;
    logic [15:0]                    coefficient;
    logic                           negate;

    // List the operands of each pass
    for (genvar t = 0; t < MATRIX_PASSES; t++) begin : pass
      localparam int PRODUCT = product_of(t, m);

      if (PRODUCT < 64) begin : busy
        localparam int ELEMENT = 4 * (sum_of(PRODUCT) % 4) + cavity_of(PRODUCT);
        localparam int INDEX = 4 * data_component_of(PRODUCT) + cavity_of(PRODUCT);

        assign coefficient_choice[t] = (part_of(PRODUCT) != 0) ? active_im[16*ELEMENT +: 16] : active_re[16*ELEMENT +: 16];

        if (t == 0) begin : first
          assign data_choice[t] = (data_component_of(PRODUCT) != 0) ? sample_q[14*cavity_of(PRODUCT) +: 14] : sample_i[14*cavity_of(PRODUCT) +: 14];
          assign shadow_choice = (part_of(PRODUCT) != 0) ? matrix_im[16*ELEMENT +: 16] : matrix_re[16*ELEMENT +: 16];
        end else begin : later
          assign data_choice[t] = held[INDEX].kept.value;
        end
      end else begin : idle
        assign coefficient_choice[t] = '0;
        assign data_choice[t] = '0;
      end
    end

    // Select the operands of the coming pass
    always_comb begin
      data_next = data_choice[0];
      coefficient_next = matrix_group[GROUP].shadow_select ? shadow_choice : coefficient_choice[0];
      for (int t = 1; t < MATRIX_PASSES; t++) begin
        if (matrix_group[GROUP].pass_select[t]) begin
          data_next = data_choice[t];
          coefficient_next = coefficient_choice[t];
        end
      end
    end

    always_ff @(posedge clk) begin
      data <= data_next;
      coefficient <= coefficient_next;
    end

    // Keep the negation constant where every pass agrees
    if (NEGATED == 0) begin : positive
      assign negate = 1'b0;
    end else if (NEGATED == BUSY) begin : negative
      assign negate = 1'b1;
    end else begin : mixed
      logic negate_next;

      always_comb begin
        negate_next = NEGATED[0];
        for (int t = 1; t < MATRIX_PASSES; t++) begin
          if (matrix_group[GROUP].pass_select[t]) begin
            negate_next = NEGATED[t];
          end
        end
      end

      always_ff @(posedge clk) begin
        negate <= negate_next;
      end
    end

    cfb_mult_18x16 u_multiplier (
      .clk           (clk),
      .multiplicand  ({{4{data[13]}}, data}),
      .multiplier    (coefficient),
      .negate        (negate),
      .product_sum   (matrix_sum[m]),
      .product_carry (matrix_carry[m])
    );
  end

  // Decoupling sums and errors
  logic [7:0][17:0] error;

  for (genvar s = 0; s < 8; s++) begin : sum
    localparam int USERS = user_count(s);

    logic [USERS*34-1:0] user_sum;
    logic [USERS*34-1:0] user_carry;
    logic [USERS-1:0]    user_enable;

    for (genvar u = 0; u < USERS; u++) begin : user
      localparam int LANE = user_lane(s, u);
      localparam int SERVED = sum_passes(s, LANE);

      assign user_sum[u*34 +: 34] = matrix_sum[LANE];
      assign user_carry[u*34 +: 34] = matrix_carry[LANE];

      if (SERVED == busy_passes(LANE)) begin : always_served
        assign user_enable[u] = 1'b1;
      end else begin : shared
        assign user_enable[u] = |(valid_at[MATRIX_PASSES+1:2] & MATRIX_PASSES'(SERVED));
      end
    end

    cfb_loop_matrix_sum #(
      .USERS (USERS)
    ) u_sum (
      .scan_en          (scan_en),
      .clk              (clk),
      .product_sum      (user_sum),
      .product_carry    (user_carry),
      .product_enable   (user_enable),
      .setpoint_negated (setpoint_negated[s]),
      .setpoint_enable  (valid_at[2]),
      .first_pass       (valid_at[3]),
      .load_error       (valid_at[MATRIX_PASSES+2]),
      .error            (error[s])
    );
  end

  // PI multipliers and regulator steps
  logic [UNITS-1:0][13:0] unit_drive;

  for (genvar i = 0; i < UNITS; i++) begin : pi_lane
    localparam int LANES = (8 - i + UNITS - 1) / UNITS;

    (* keep *) logic [LANES-1:1] pass_select;
    (* keep *) logic             shadow_select;
    logic [LANES-1:0][17:0]    error_choice;
    logic [LANES-1:0][15:0]    kp_choice;
    logic [LANES-1:0][15:0]    ki_choice;
    logic [17:0]               error_next;
    logic [15:0]               kp_next;
    logic [15:0]               ki_next;
    logic [17:0]               operand_error;
    logic [15:0]               operand_kp;
    logic [15:0]               operand_ki;
    logic [33:0]               proportional_sum;
    logic [33:0]               proportional_carry;
    logic [33:0]               integral_sum;
    logic [33:0]               integral_carry;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pass_select <= '0;
        shadow_select <= 1'b0;
      end else begin
        pass_select <= valid_at[ERROR_STAGE+LANES-2:ERROR_STAGE];
        shadow_select <= mark_next[ERROR_STAGE-1];
      end
    end

    // List the operands of each pass
    for (genvar t = 0; t < LANES; t++) begin : pass
      localparam int COMPONENT_LANE = t * UNITS + i;

      assign error_choice[t] = error[COMPONENT_LANE];
      assign kp_choice[t] = active_kp[16*(COMPONENT_LANE%4) +: 16];
      assign ki_choice[t] = active_ki[16*(COMPONENT_LANE%4) +: 16];
    end

    // Select the operands of the coming pass
    always_comb begin
      error_next = error_choice[0];
      kp_next = shadow_select ? marked_kp[16*(i%4) +: 16] : kp_choice[0];
      ki_next = shadow_select ? marked_ki[16*(i%4) +: 16] : ki_choice[0];
      for (int t = 1; t < LANES; t++) begin
        if (pass_select[t]) begin
          error_next = error_choice[t];
          kp_next = kp_choice[t];
          ki_next = ki_choice[t];
        end
      end
    end

    always_ff @(posedge clk) begin
      operand_error <= error_next;
      operand_kp <= kp_next;
      operand_ki <= ki_next;
    end

    cfb_mult_18x16 u_proportional (
      .clk           (clk),
      .multiplicand  (operand_error),
      .multiplier    (operand_kp),
      .negate        (1'b0),
      .product_sum   (proportional_sum),
      .product_carry (proportional_carry)
    );

    cfb_mult_18x16 u_integral (
      .clk           (clk),
      .multiplicand  (operand_error),
      .multiplier    (operand_ki),
      .negate        (1'b0),
      .product_sum   (integral_sum),
      .product_carry (integral_carry)
    );

    cfb_loop_pi_unit #(
      .LANES (LANES)
    ) u_unit (
      .clk                (clk),
      .rst_n              (rst_n),
      .integral_sum       (integral_sum),
      .integral_carry     (integral_carry),
      .proportional_sum   (proportional_sum),
      .proportional_carry (proportional_carry),
      .step               (|valid_at[STEP_STAGE +: LANES]),
      .drive              (unit_drive[i])
    );

    // Register the drive of each component as it is formed
    for (genvar t = 0; t < LANES; t++) begin : output_lane
      localparam int COMPONENT_LANE = t * UNITS + i;

      logic [13:0] value;
      logic        drive_clk;

      cfb_clock_gate u_drive_gate (.clk(clk), .enable(valid_at[STEP_STAGE+t]), .test_enable(scan_en), .gated_clk(drive_clk));

      always_ff @(posedge drive_clk) begin
        value <= unit_drive[i];
      end

      if (COMPONENT_LANE >= 4) begin : quadrature
        assign drive_q[14*(COMPONENT_LANE%4) +: 14] = value;
      end else begin : in_phase
        assign drive_i[14*(COMPONENT_LANE%4) +: 14] = value;
      end
    end
  end

endmodule
