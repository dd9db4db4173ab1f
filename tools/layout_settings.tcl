# Settings of the place-and-route tool beyond OpenROAD's commands, sourced by each stage of flow/

# Noise cures
# The tool's repair also buffers nets that run over the hardened partitions or into their pins, and
# nets that switching neighbours could disturb, to sharpen their edges. No limit of the specification
# or of sign-off asks for that, and on the top of release 1.2 it took 5,405 buffers after global
# routing. Slew, capacitance and fanout limits are repaired as before.
set_signoff_parts -noise_cures 0
