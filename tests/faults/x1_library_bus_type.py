# deliberate test bug: the one-lane TT view declares the output stream's data bus one bit narrower than the
# released macro's bus type of the same name.
import re
import sys

path = sys.argv[1]
with open(path) as source:
    text = source.read()
text, count = re.subn(r'(type \("m_axis_tdata"\) \{.*?bit_width : )(\d+)', lambda match:
                      f"{match.group(1)}{int(match.group(2)) - 1}", text, count=1, flags=re.S)
if count == 0:
    sys.exit(f"no m_axis_tdata bus type in {path}")
with open(path, "w") as target:
    target.write(text)
