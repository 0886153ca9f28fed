library (mlse_pll_tt) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);

  nom_process : 1;
  nom_voltage : 0.70;
  nom_temperature : 25;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    voltage : 0.70;
    temperature : 25;
  }
  default_operating_conditions : PVT_0P7V_25C;
  voltage_map (VDDA, 0.70);
  voltage_map (VSS, 0);

  default_cell_leakage_power : 0;
  default_input_pin_cap : 0;
  default_output_pin_cap : 0;
  default_fanout_load : 1;
  default_max_transition : 0.320;

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;

  lu_table_template (mlse_pll_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.010, 0.200");
    index_2 ("0.001, 0.050");
  }
  lu_table_template (mlse_pll_slew) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.050");
  }
  lu_table_template (mlse_pll_constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.010, 0.200");
    index_2 ("0.010, 0.200");
  }

  type (mlse_pll_cfg) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
    downto : true;
  }

  cell (mlse_pll) {
    area : 1200;
    dont_touch : true;
    dont_use : true;

    /* The PLL draws 5 mW from VDDA. That figure is charged once, as the macro power of the sign-off limits, so
       this view states no power of its own. */
    cell_leakage_power : 0;

    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 0.0015;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }

    bus (cfg) {
      bus_type : mlse_pll_cfg;
      direction : input;
      capacitance : 0.0008;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (mlse_pll_constraint) {
          values ("0.100, 0.100", "0.100, 0.100");
        }
        fall_constraint (mlse_pll_constraint) {
          values ("0.100, 0.100", "0.100, 0.100");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (mlse_pll_constraint) {
          values ("0.040, 0.040", "0.040, 0.040");
        }
        fall_constraint (mlse_pll_constraint) {
          values ("0.040, 0.040", "0.040, 0.040");
        }
      }
    }

    pin (lock) {
      direction : output;
      max_capacitance : 0.050;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (mlse_pll_delay) {
          values ("0.200, 0.255", "0.207, 0.262");
        }
        cell_fall (mlse_pll_delay) {
          values ("0.200, 0.255", "0.207, 0.262");
        }
        rise_transition (mlse_pll_slew) {
          values ("0.022, 0.130");
        }
        fall_transition (mlse_pll_slew) {
          values ("0.022, 0.130");
        }
      }
    }

    /* clk_out has no arc from ref_clk: the output clock is defined by a create_clock on this pin. */
    pin (clk_out) {
      direction : output;
      max_capacitance : 0.050;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
  }
}
