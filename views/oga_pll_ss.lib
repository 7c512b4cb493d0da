library (oga_pll_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDPLL, 0.7);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;

  lu_table_template (lock_load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 4, 16, 32");
  }

  type (divider_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }

  cell (oga_pll) {
    area : 576;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;

    /* 3 mA drawn from VDDPLL at 0.7 V */
    cell_leakage_power : 2100000000;
    leakage_power () {
      value : 2100000000;
      related_pg_pin : VDDPLL;
    }

    pg_pin (VDDPLL) {
      pg_type : primary_power;
      voltage_name : VDDPLL;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      max_transition : 40;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }
    pin (clk_out) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }
    /* The control pins meet a register on ref_clk inside the PLL. Its figures are those of an ASAP7 register
       at this corner, rounded up. The reset and enable stop the loop at once, so only their release is checked. */
    pin (pll_reset) {
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : recovery_rising;
        fall_constraint (scalar) { values ("35"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : removal_rising;
        fall_constraint (scalar) { values ("15"); }
      }
    }
    pin (pll_enable) {
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : recovery_rising;
        rise_constraint (scalar) { values ("35"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : removal_rising;
        rise_constraint (scalar) { values ("15"); }
      }
    }
    bus (pll_divider) {
      bus_type : divider_bus;
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("35"); }
        fall_constraint (scalar) { values ("35"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("15"); }
        fall_constraint (scalar) { values ("15"); }
      }
    }
    pin (pll_lock) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        cell_rise (lock_load) { values ("85, 105, 150, 210"); }
        cell_fall (lock_load) { values ("85, 105, 150, 210"); }
        rise_transition (lock_load) { values ("40, 60, 115, 200"); }
        fall_transition (lock_load) { values ("40, 60, 115, 200"); }
      }
    }
  }
}
