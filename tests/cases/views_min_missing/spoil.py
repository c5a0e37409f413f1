import pathlib
import sys

# The earliest model of mode shift at FF is left out.
(pathlib.Path(sys.argv[1]) / "che_shift_FF_min.lib").unlink()
