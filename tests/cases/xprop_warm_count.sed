# The mapper's warm-up counter loses its reset, so strobe acceptance stays unknown.
s/warm_count <= 3'd0;//
