"""Write a faulty copy of an abstract for the abstract comparison's bad input: s_axil_awaddr[0]
moved up by 0.048 um, m_axis_tdata[0] renamed and the size a row (0.27 um) taller."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
faults = 0

size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
if size:
    text = text.replace(size.group(0), "SIZE %s BY %.3f ;" % (size.group(1), float(size.group(2)) + 0.27), 1)
    faults += 1

pin = re.search(r"(  PIN s_axil_awaddr\[0\]\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+) ;", text, re.S)
if pin:
    moved = "%s%s %.3f %s %.3f ;" % (pin.group(1), pin.group(2), float(pin.group(3)) + 0.048, pin.group(4), float(pin.group(5)) + 0.048)
    text = text[:pin.start()] + moved + text[pin.end():]
    faults += 1

renamed = text.replace("PIN m_axis_tdata[0]\n", "PIN m_axis_tdata_renamed\n", 1).replace("END m_axis_tdata[0]\n", "END m_axis_tdata_renamed\n", 1)
if renamed != text:
    text = renamed
    faults += 1

if faults != 3:
    sys.exit("lef_faults: %d of 3 faults written; the abstract is not as expected" % faults)
open(target, "w").write(text)
