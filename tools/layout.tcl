# The layout tool's repair buffers nets against crosstalk by default. No limit
# of the specification asks for it, and at the top it overfilled the channels.
set_signoff_parts -noise_cures 0
