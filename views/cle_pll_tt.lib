/* cle_pll timing view, typical corner */

library (cle_pll_tt) {
  technology (cmos);
  delay_model : table_lookup;
  revision : 1.0;

  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);

  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.70;
  voltage_map (VDDA, 0.70);
  voltage_map (VSS, 0);

  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.70;
  }
  default_operating_conditions : PVT_0P7V_25C;

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;

  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_input_pin_cap : 0;
  default_output_pin_cap : 0;
  default_inout_pin_cap : 0;

  type (cle_pll_mult_int) {
    base_type : array;
    data_type : bit;
    bit_width : 7;
    bit_from : 6;
    bit_to : 0;
    downto : true;
  }

  type (cle_pll_mult_frac) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell (cle_pll) {
    area : 1600;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;

    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    /* Reference input. No arc reaches CLKOUT, whose clock is defined at the pin */
    pin (REFCLK) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      max_transition : 80;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }

    /* Enable and multiplier, asynchronous to every clock, so they have no timing checks */
    pin (EN) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
    bus (MULT_INT) {
      bus_type : cle_pll_mult_int;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
    bus (MULT_FRAC) {
      bus_type : cle_pll_mult_frac;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }

    /* Clock output, whose clock is defined at the pin, so it has no arc */
    pin (CLKOUT) {
      direction : output;
      clock : true;
      max_capacitance : 40;
      max_transition : 60;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
    pin (LOCK) {
      direction : output;
      max_capacitance : 20;
      max_transition : 160;
      related_power_pin : VDDA;
      related_ground_pin : VSS;

      /* The lock detector runs on the reference clock, so LOCK changes after a REFCLK edge */
      timing () {
        related_pin : "REFCLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("130");
        }
        cell_fall (scalar) {
          values ("130");
        }
        rise_transition (scalar) {
          values ("45");
        }
        fall_transition (scalar) {
          values ("45");
        }
      }
    }
  }
}
