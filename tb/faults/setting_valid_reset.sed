# Settings request left out of the core reset

# The register that holds a TAP or FINE_DELAY write for the core keeps its
# power-up value through reset. Only the reset branch assigns it at this
# indent.
s/^            setting_valid <= 1'b0;$/            ;/
