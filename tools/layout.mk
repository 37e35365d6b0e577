# The tree builder trades skew for slack unless its own -max_skew bounds it.
CTS_ARGS ?= -max_skew 0.3
