"""A sign-off configuration includes the locked limits file."""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("--limits", required=True, help="locked limits file, as the configuration names it")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    if args.limits not in included:
        print(f"check_config_limits: FAIL, {args.config} does not include {args.limits} (it includes {included})")
        sys.exit(1)
    print(f"check_config_limits: PASS, {args.config} includes {args.limits}")


if __name__ == "__main__":
    main()
