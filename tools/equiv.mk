# EQUIVALENCE OF THE PROJECT'S CHECKS
EQUIV_TILE_JOB := tools/equiv_tile.yaml
EQUIV_TOP_JOB  := tools/equiv_top.yaml

# $(call equiv_reference,TOP,SOURCES,REMOVED_OUTPUTS,FILE[,BLACK_BOXES,MACRO_LIBS])
# writes the RTL as the reference of a proof, and its black boxes to
# FILE.boxes. Macros whose library is given stay as cells.
equiv_reference = $(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(SLOW_LIB) $(6)) $(addprefix --blackbox ,$(5)) \
                  $(addprefix --remove-port ,$(3)) --findings $(4).findings -o $(4) $(2)

# $(call prove,FOLDER) runs FOLDER/job.yaml and prints the verdict.
# The checker refuses a path through a symbolic link, and build/ is one, so
# it runs in the real folder with its inputs in in/ below it. Only exit 0
# passes: a real difference can also end as 2, no answer.
prove = cd "$$(realpath $(1))" && { status=0; $(PROVE) job.yaml > run.log 2>&1 || status=$$?; \
        grep -h -E 'Found difference|suspect|Verdict' run.log || tail -n 20 run.log; exit $$status; }
