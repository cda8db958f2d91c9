/* ---------------------------------------------------------------------------
 * cell_sync_reset.lib  Synthesis model of the reset synchronizer
 * ---------------------------------------------------------------------------
 * gatesyn gates no enable that reads a register whose asynchronous set comes
 * from another synchronizer, as each domain's does. Synthesis therefore reads
 * the synchronizer as a black box whose output launches from its clock, the
 * delay of its second flop. expand_views.py puts the two flops back.
 */
library (cell_sync_reset_model) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_voltage : 0.63;
  nom_temperature : 100;
  nom_process : 1;
  cell (cell_sync_reset) {
    area : 0.58;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin (rst_n_async) {
      direction : input;
      capacitance : 0.6;
    }
    pin (q_n) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("60"); }
        cell_fall (scalar) { values ("60"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
  }
}
