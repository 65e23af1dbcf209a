# Tool commands

THREADS := 4

# Synthesis: $(call synthesize,LEVEL,OUT_DIR,SDC,FILE_LIST)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS) 2>&1 | tee $(2)/synth.log

# Layout stage: $(call layout,SCRIPT,LOG)
# The flow's scripts call the procedures of tools/hooks.tcl where the tool has a command of its own.
layout = XTE_HOOKS=tools/hooks.tcl laypnr -threads $(THREADS) -exit $(1) 2>&1 | tee $(2)

# Fail a stage whose constraints named something that is not there
check_constraints = ! grep -E '\[WARNING STA-(0366|0471)\]|\[WARNING STA-[0-9]+\].* not found|\[SDC-002\]' $(1)

# Equivalence reference without the scan outputs: $(call reference,TOP,LIBS,REMOVED_PORTS,OUT,FILES)
reference = gatesyn ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) \
  --threads $(THREADS) -o $(4) --findings $(4).found $(5)

# Equivalence job and run, in the real folder with the inputs one level below
EQUIV_JOB = tools/equiv_job.tcl
equivalence_job = tclsh $(EQUIV_JOB)
equivalence = cd $(1) && eqcheck --config job.yaml 2>&1 | tee run.log

# Timer session for the hand-off constraints: $(call handoff_timer,SCRIPT,LOG)
# OpenROAD resolves the clock references there. The router took reference registers behind clock gates,
# which OpenSTA leaves unclocked in shift mode, so the written constraints lost those port budgets.
handoff_timer = openroad -no_splash -no_init -threads $(THREADS) -exit $(1) 2>&1 | tee $(2)

# Layout picture
picture = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl

# Four-state netlist simulation from X: $(call netlist_sim,FILE_LIST,TOP,LOG)
netlist_sim = poppy sim -f $(1) --top $(2) --seed 1 -nospecify --threads $(THREADS) 2>&1 | tee $(3)

# Compare points that differ between two netlists, registers paired by name:
# $(call equivalence_points,GOLDEN,CANDIDATE,WORK_DIR,OUT,CLOCKS,CONSTANTS,LIBS)
# A register that only the candidate has is stubbed in the golden, so its readers are listed as differing.
equivalence_points = python3 tools/equiv_points.py --golden $(1) --candidate $(2) --work $(3) --out $(4) \
  $(addprefix --clock ,$(5)) $(addprefix --const ,$(6)) $(addprefix --lib ,$(7)) --threads $(THREADS)
