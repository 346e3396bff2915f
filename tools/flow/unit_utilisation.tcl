# Hierarchical synthesis for unit utilisation

yosys -import

set synth_dir $::env(SYNTH_DIR)
set unit_dir $::env(UTILISATION_DIR)

# Read the design as make synth does
# read_slang inlines every instance unless told otherwise. With
# --keep-hierarchy each instance becomes its own module, named after its
# definition and its instance path.
read_slang -f $synth_dir/sources.f --top kenema_acl_top --keep-hierarchy
hierarchy -check -top kenema_acl_top

# Map to ECP5 without flattening
synth_ecp5 -top kenema_acl_top -nowidelut -noflatten

# Write per-module statistics
tee -q -o $unit_dir/modules.json stat -json -top kenema_acl_top
tee -q -o $unit_dir/modules.txt stat -top kenema_acl_top
puts "unit utilisation: statistics in $unit_dir/modules.json"
