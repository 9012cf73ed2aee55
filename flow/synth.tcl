# Synthesis of one level, kept hierarchical so that cells carry their unit's name
yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
file mkdir $out/reports

# cells and memories as black boxes
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Hardened blocks keep only their ports: each is elaborated alone from its
# own RTL and then emptied.
foreach module $::env(BLACKBOXES) {
  read_slang -D SYNTHESIS --ignore-assertions --no-implicit-memories --top $module {*}$::env(BLACKBOX_FILES)
  blackbox $module
}

# RTL
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Arrays become flops, since every memory is a macro behind a wrapper. We map them
# before any optimization, so that memory_dff folds no register into a read port and
# every word keeps the name of its element (row_head[1]).
yosys proc
memory_collect
memory_map

# State machines keep their RTL encoding. Logic that only an unused port of another
# unit reads is removed across the hierarchy.
synth -top $design -noabc -nofsm -hieropt -run :fine
synth -top $design -noabc -nofsm -hieropt -run fine:check

# Flops take the names of the registers they hold. This comes before opt -purge, which
# hands a register's net to whichever alias sorts first (gen_row[1].length_less_2 for
# row_length[1][0]).
yosys rename -wire {t:$_*DFF*}

# Full adders stay with ABC, which maps them faster than the kit's FAx1 and HAxp5.
opt -purge

dfflibmap -liberty $::env(DFF_LIB) {*}[concat {*}[lmap cell $::env(SYNTH_DONT_USE) {list -dont_use $cell}]]
opt

setundef -zero

# timing-driven mapping against the SS corner
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx4_ASAP7_75t_R"
puts $file "set_load 10"
close $file
set liberty_args [concat {*}[lmap lib $::env(SS_LIBS) {list -liberty $lib}]]
set dont_use_args [concat {*}[lmap cell $::env(SYNTH_DONT_USE) {list -dont_use $cell}]]
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# reports
tee -o $out/reports/synth_check.txt check
set stat_libs [concat {*}[lmap lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {list -liberty $lib}]]
tee -o $out/reports/synth_stat.txt stat -top $design {*}$stat_libs
tee -q -o $out/reports/synth_stat.json stat -json -top $design {*}$stat_libs
check -assert -mapped

write_verilog -noexpr -nohex -nodec $out/1_synth.v
