# Unpacked arrays of the RTL as memories, for the array rename after synthesis
yosys -import

# The read is the synthesis read without --no-implicit-memories, so that every
# array that the rtl check takes for a memory is one here too.
set platform $::env(ESLATE_PLATFORM)
read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty -lib $platform/lib/NLDM/fakeram_256x128.lib
read_liberty -lib $platform/lib/NLDM/fakeram_256x64.lib
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top eslate_alg {*}$::env(ESLATE_RTL)

hierarchy -top eslate_alg
yosys proc -norom
flatten
memory_collect

tee -q -o $::env(ESLATE_OUTPUT) dump t:\$mem_v2
