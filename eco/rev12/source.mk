# Revision 1.2: source
