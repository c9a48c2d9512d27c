source [file join [file dirname [info script]] setup.tcl]

read_stage 4_pdn slow
# the BIST mode's constraints, a superset of the functional ones, with scan
# enable and test mode left free so that their nets are buffered and shift
# paths repaired; the sign-off modes hold them by case analysis, and the
# resizer leaves a net alone while a case value holds it
read_flow_constraints

# spare clusters fixed where the estimate puts the logic
source [file join [file dirname [info script]] place_spares.tcl]

# timing-driven, at a density that keeps each unit's cells together
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

write_stage 5_global_place
