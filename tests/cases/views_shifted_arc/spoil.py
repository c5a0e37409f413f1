import pathlib
import re
import sys

# The setup arc of fc_data[39] for a rising input comes 3 ps early in the func SS model.
path = pathlib.Path(sys.argv[1]) / "che_func_SS_max.lib"
text = path.read_text()
pin = re.search(r'pin\("fc_data\[39\]"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("', text, re.S)
end = text.index('"', pin.end())
value = float(text[pin.end():end]) - 3.0
path.write_text(text[:pin.end()] + f"{value:.4f}" + text[end:])
