yosys -import

# READ
read_slang $::env(REFERENCE) $::env(DESIGN) --top cordic_vec_reference --top cordic_vec
yosys proc

# Hide every name but the ports and the register outputs, so that the proof
# matches state only and each stage is proven whole from register to register.
select -set state {t:$*dff*} {%co:+[Q]} w:* %i
yosys rename -hide w:* x:* %d @state %d
async2sync
opt_clean

# PROOF
equiv_make cordic_vec_reference cordic_vec equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
