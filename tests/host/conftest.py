# Import path of the host utility
import os
import sys

HOST = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", "host"))
if not os.path.isdir(os.path.join(HOST, "dbf_host")):
    raise ImportError("host utility not found under %s" % HOST)
sys.path.insert(0, HOST)
