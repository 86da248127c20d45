# Revision 1.2: checks
